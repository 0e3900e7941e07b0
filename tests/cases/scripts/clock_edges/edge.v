// A clock port into one buffer that drives twelve flops placed far from it,
// for the trim ECO's clock edge step (run.tcl).
module edge (clk, d);
  input clk;
  input d;
  wire ck;
  BUFx2_ASAP7_75t_L u_drv (.A(clk), .Y(ck));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop3 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop4 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop5 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop6 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop7 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop8 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop9 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop10 (.CLK(ck), .D(d));
  DFFHQNx1_ASAP7_75t_L u_flop11 (.CLK(ck), .D(d));
endmodule
