module flat_top (clk, rst_n, ring_rst_n, in, out);
  input clk;
  input rst_n;
  input ring_rst_n;
  input in;
  output out;
  wire in_buffered;
  wire middle;
  BUFx2_ASAP7_75t_L u_in (.A(in), .Y(in_buffered));
  flat_block u_block0 (.clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .d(in_buffered), .q(middle));
  flat_block u_block1 (.clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .d(middle), .q(out));
endmodule
