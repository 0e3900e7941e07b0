// Flat timing case with a clock gate: the kit's ICG, its test enable on the
// test_mode port, clocks two flops on either side of one block copy.
module flat_gated_top (clk, rst_n, ring_rst_n, test_mode, enable, in, out);
  input clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input enable;
  input in;
  output out;
  wire gated_clk;
  wire first_n;
  wire middle;
  wire second_n;
  ICGx1_ASAP7_75t_L u_clock_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_first (.CLK(gated_clk), .D(in), .QN(first_n));
  flat_block u_block0 (.clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .d(first_n), .q(middle));
  DFFHQNx1_ASAP7_75t_L u_second (.CLK(gated_clk), .D(middle), .QN(second_n));
  INVx1_ASAP7_75t_L u_out (.A(second_n), .Y(out));
endmodule
