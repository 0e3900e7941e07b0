// Three buffers in a row for the parasitics test of the top's change stages.
module chain (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_L u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
endmodule
