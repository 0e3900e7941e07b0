// Two-entry stream buffer with a registered output and a ready taken from flops.
module top_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             live;
  logic             in_take;

  // The ready is a function of flops only. The reset reaches it through the
  // live flop, which is low from the first edge in reset to the first edge
  // after it, so the reset net's delay across the die stays out of the paths
  // into the ready ports. A beat is taken only while live.
  assign in_ready  = live && !skid_valid;
  assign in_take   = live && in_valid;
  assign main_load = out_ready || !out_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live       <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      live <= 1'b1;
      if (main_load) begin
        out_valid  <= skid_valid || in_take;
        skid_valid <= 1'b0;
      end else if (in_take && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
