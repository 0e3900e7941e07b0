// Merger of the six occupancy streams and the header-only slot onto the output stream.
module occupancy_merger (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [5:0]      stream_valid,
  input  logic [5:0][8:0] stream_data,   // last [8], byte [7:0]
  output logic [5:0]      stream_ready,
  input  logic            header_write,
  input  logic [6:0]      header_select, // bit 6 is the header-only slot
  input  logic [28:0]     header_data,
  output logic [6:0]      header_accepted,
  output logic [31:0]     m_occ_tdata,
  output logic [3:0]      m_occ_tkeep,
  output logic [2:0]      m_occ_tid,
  output logic            m_occ_tuser,
  output logic            m_occ_tlast,
  output logic            m_occ_tvalid,
  input  logic            m_occ_tready
);

  logic [5:0]       byte_valid;
  logic [5:0]       byte_ready;
  logic [5:0][8:0]  byte_data;
  logic [6:0]       source_valid;
  logic [6:0][37:0] source_beat;  // tuser [37], tlast [36], tkeep [35:32], tdata [31:0]
  logic [6:0]       source_taken;
  logic             slot_valid;
  logic [28:0]      slot_data;
  logic [6:0]       previous;
  logic [6:0]       grant;
  logic             output_ready;
  logic [40:0]      granted_beat;
  logic             output_valid;

  // OCCUPANCY STREAMS, MERGER END
  for (genvar engine = 0; engine < 6; engine++) begin : g_engine
    top_skid_buffer #(
      .WIDTH(9)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (stream_valid[engine]),
      .in_ready (stream_ready[engine]),
      .in_data  (stream_data[engine]),
      .out_valid(byte_valid[engine]),
      .out_ready(byte_ready[engine]),
      .out_data (byte_data[engine])
    );

    occupancy_packer u_packer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .in_valid    (byte_valid[engine]),
      .in_ready    (byte_ready[engine]),
      .in_data     (byte_data[engine][7:0]),
      .in_last     (byte_data[engine][8]),
      .header_write(header_write && header_select[engine]),
      .header_data (header_data),
      .beat_valid  (source_valid[engine]),
      .beat_data   (source_beat[engine][31:0]),
      .beat_keep   (source_beat[engine][35:32]),
      .beat_last   (source_beat[engine][36]),
      .beat_user   (source_beat[engine][37]),
      .beat_taken  (source_taken[engine])
    );

  end

  // HEADER-ONLY SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (header_write && header_select[6]) begin
      slot_valid <= 1'b1;
    end else if (source_taken[6]) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write && header_select[6]) begin
      slot_data <= header_data;
    end
  end

  assign source_valid[6] = slot_valid;
  assign source_beat[6]  = {1'b1, 1'b1, 4'b1111, 3'd0, slot_data};

  // ARBITER
  top_round_robin #(
    .COUNT(7)
  ) u_arbiter (
    .request (source_valid),
    .previous(previous),
    .grant   (grant)
  );

  assign source_taken = output_ready ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= 7'b1000000;
    end else if (output_ready && source_valid != '0) begin
      previous <= grant;
    end
  end

  // An AND-OR mux is enough because the grant is one-hot or zero
  always_comb begin
    granted_beat = '0;
    for (int source = 0; source < 7; source++) begin
      granted_beat = granted_beat | ({41{grant[source]}} & {3'(source), source_beat[source]});
    end
  end

  // OUTPUT REGISTER
  top_skid_buffer #(
    .WIDTH(41)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (source_valid != '0),
    .in_ready (output_ready),
    .in_data  (granted_beat),
    .out_valid(output_valid),
    .out_ready(m_occ_tready),
    .out_data ({m_occ_tid, m_occ_tuser, m_occ_tlast, m_occ_tkeep, m_occ_tdata})
  );

  assign m_occ_tvalid = output_valid && rst_n;

  // HEADER ACCEPTANCE
  // A header counts as sent when the coder takes it, so a stalled coder holds
  // every busy bit and the header-only slot.
  for (genvar source = 0; source < 7; source++) begin : g_accepted
    assign header_accepted[source] = m_occ_tvalid && m_occ_tready && m_occ_tuser && m_occ_tid == 3'(source);
  end

endmodule
