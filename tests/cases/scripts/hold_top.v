// Hold stage case: one block copy whose output reaches the top's output port
// through a top-level LVT buffer, the only cell of the top that a swap can
// take.
module hold_top (clk, rst_n, ring_rst_n, in, out);
  input clk;
  input rst_n;
  input ring_rst_n;
  input in;
  output out;
  wire middle;
  flat_block u_block0 (.clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .d(in), .q(middle));
  BUFx2_ASAP7_75t_L u_out (.A(middle), .Y(out));
endmodule
