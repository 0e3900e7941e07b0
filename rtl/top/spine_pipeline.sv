// Spine registers between the dealer, the engines and the merger.
module spine_pipeline (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       load_valid,
  input  logic [5:0]       load_last,
  input  logic [29:0]      load_data,
  output logic [5:0]       ld_valid,
  output logic [5:0]       ld_last,
  output logic [5:0][29:0] ld_data,
  input  logic [5:0]       ld_ready,
  input  logic [5:0]       ld_done,
  output logic [5:0]       engine_ready,
  output logic [5:0]       engine_done,
  input  logic [5:0]       oc_valid,
  input  logic [5:0][7:0]  oc_data,
  input  logic [5:0]       oc_last,
  output logic [5:0]       oc_ready,
  output logic [5:0]       stream_valid,
  output logic [5:0][8:0]  stream_data,  // last [8], byte [7:0]
  input  logic [5:0]       stream_ready,
  input  logic             header_valid,
  input  logic [6:0]       header_select,
  input  logic [28:0]      header_data,
  output logic             header_write,
  output logic [6:0]       header_write_select,
  output logic [28:0]      header_write_data,
  input  logic [6:0]       header_accepted,
  output logic [6:0]       header_sent
);

  logic [5:2]  middle_valid;
  logic [5:2]  middle_last;
  logic [29:0] middle_data;
  logic [5:4]  north_valid;
  logic [5:4]  north_last;
  logic [29:0] north_data;

  logic [5:4]  north_ready;
  logic [5:4]  north_done;
  logic [5:2]  middle_ready;
  logic [5:2]  middle_done;

  // LOAD BUS
  // The dealer's output register feeds engines 0 and 1, and every second engine
  // further north adds one stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= '0;
      middle_last  <= '0;
      north_valid  <= '0;
      north_last   <= '0;
    end else begin
      middle_valid <= load_valid[5:2];
      middle_last  <= load_last[5:2];
      north_valid  <= middle_valid[5:4];
      north_last   <= middle_last[5:4];
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= load_data;
    north_data  <= middle_data;
  end

  assign ld_valid = {north_valid, middle_valid[3:2], load_valid[1:0]};
  assign ld_last  = {north_last, middle_last[3:2], load_last[1:0]};
  assign ld_data  = {north_data, north_data, middle_data, middle_data, load_data, load_data};

  // ENGINE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_ready  <= '0;
      north_done   <= '0;
      middle_ready <= '0;
      middle_done  <= '0;
      engine_ready <= '0;
      engine_done  <= '0;
    end else begin
      north_ready  <= ld_ready[5:4];
      north_done   <= ld_done[5:4];
      middle_ready <= {north_ready, ld_ready[3:2]};
      middle_done  <= {north_done, ld_done[3:2]};
      engine_ready <= {middle_ready, ld_ready[1:0]};
      engine_done  <= {middle_done, ld_done[1:0]};
    end
  end

  // HEADER RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 1'b0;
      header_sent  <= '0;
    end else begin
      header_write <= header_valid;
      header_sent  <= header_accepted;
    end
  end

  always_ff @(posedge clk) begin
    header_write_select <= header_select;
    header_write_data   <= header_data;
  end

  // OCCUPANCY STREAMS, ENGINE END
  for (genvar engine = 0; engine < 6; engine++) begin : g_stream
    top_skid_buffer #(
      .WIDTH(9)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (oc_valid[engine]),
      .in_ready (oc_ready[engine]),
      .in_data  ({oc_last[engine], oc_data[engine]}),
      .out_valid(stream_valid[engine]),
      .out_ready(stream_ready[engine]),
      .out_data (stream_data[engine])
    );
  end

endmodule
