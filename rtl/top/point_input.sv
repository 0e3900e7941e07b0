// Point stream port with packet framing, discard after a core reset and the input buffer.
module point_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_pts_tdata,
  input  logic        s_pts_tuser,
  input  logic        s_pts_tlast,
  input  logic        s_pts_tvalid,
  output logic        s_pts_tready,
  input  logic        allow_first,  // registered: an engine is free and the header-only slot is empty
  output logic        head_valid,
  input  logic        head_ready,
  output logic        head_first,
  output logic        head_last,
  output logic [63:0] head_data
);

  logic discard;       // core reset seen, no packet start since
  logic expect_first;  // previous beat closed a packet
  logic first_pending; // a first beat waits in the buffer for the dealer
  logic buffer_ready;
  logic port_ready;
  logic accept;
  logic push;

  // PORT HANDSHAKE
  // One first beat at a time is let past the port, so allow_first, which is
  // registered, has always seen the previous packet start. The reset term
  // drops the ready as the reset asserts, a cycle before the buffer's own
  // ready follows it.
  assign port_ready   = rst_n && buffer_ready && ((allow_first && !first_pending) || (!discard && !expect_first));
  assign s_pts_tready = port_ready;
  assign accept       = s_pts_tvalid && port_ready;
  assign push         = accept && (!discard || s_pts_tuser);

  // PACKET FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard      <= 1'b1;
      expect_first <= 1'b1;
    end else if (accept) begin
      if (s_pts_tuser) begin
        discard <= 1'b0;
      end
      expect_first <= s_pts_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (push && (discard || expect_first)) begin
      first_pending <= 1'b1;
    end else if (head_valid && head_ready && head_first) begin
      first_pending <= 1'b0;
    end
  end

  // INPUT BUFFER
  top_skid_buffer #(
    .WIDTH(66)
  ) u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (push),
    .in_ready (buffer_ready),
    .in_data  ({discard || expect_first, s_pts_tlast, s_pts_tdata}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data ({head_first, head_last, head_data})
  );

endmodule
