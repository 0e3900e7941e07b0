// Behavioural model of the kit's ICGx1_ASAP7_75t_L clock gate, which the kit ships no Verilog for.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The enable passes while the clock is low and holds while it is high.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
