// Two-flop synchronizer for a level crossing into the clk domain.
module bit_sync #(
  parameter logic RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET;
      second <= RESET;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
