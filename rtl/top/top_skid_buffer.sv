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
  logic             ready;
  logic             in_take;
  logic             skid_next;

  // The ready is a flop of its own, low from the first edge in reset to the
  // first edge after it, so the reset net's delay across the die stays out of
  // the paths into the ready ports. Its next value depends on this buffer's
  // own state, so synthesis can't merge the buffers' ready flops into one.
  assign in_ready  = ready;
  assign in_take   = ready && in_valid;
  assign main_load = out_ready || !out_valid;
  assign skid_next = !main_load && (skid_valid || in_take);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= !skid_next;
      skid_valid <= skid_next;
      if (main_load) begin
        out_valid <= skid_valid || in_take;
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
