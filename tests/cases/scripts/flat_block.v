module flat_block (clk, rst_n, ring_rst_n, d, q);
  input clk;
  input rst_n;
  input ring_rst_n;
  input d;
  output q;
  wire gated;
  wire state_n;
  wire spare;
  AND3x1_ASAP7_75t_L u_gate (.A(d), .B(rst_n), .C(ring_rst_n), .Y(gated));
  DFFHQNx1_ASAP7_75t_L u_state (.CLK(clk), .D(gated), .QN(state_n));
  INVx1_ASAP7_75t_L u_out (.A(state_n), .Y(q));
  INVx1_ASAP7_75t_L u_spare (.A(state_n), .Y(spare));
endmodule
