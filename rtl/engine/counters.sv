// Child counters, occupancy byte and two-cycle prefix sums of a node.
module counters (
  input  logic             clk,
  input  logic             rst_n,

  // root counting during the load
  input  logic             load_write,
  input  logic             load_first,
  input  logic [2:0]       load_octant,

  // count groups at the octant stage
  input  logic             o_count,
  input  logic             o_first,
  input  logic             o_last,
  input  logic [3:0]       o_level,
  input  logic             o_tile_last,
  input  logic [7:0][2:0]  increments,

  // prefix sums
  input  logic             root_start,
  input  logic [9:0]       node_base,
  output logic             prefix_busy,
  output logic             starts_valid,
  output logic [7:0][9:0]  starts,
  output logic [7:0][10:0] counts,

  // occupancy byte job
  output logic             byte_valid,
  output logic [7:0]       byte_value,
  output logic             byte_last
);

  // COUNTERS

  logic [7:0][10:0] count;
  logic             clear;
  logic             accumulate;
  logic [7:0][2:0]  step;

  assign clear = load_first || (o_count && o_first);
  assign accumulate = load_write || o_count;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (o_count) begin
        step[k] = increments[k];
      end else begin
        step[k] = {2'd0, load_octant == 3'(k)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (accumulate) begin
      for (int k = 0; k < 8; k++) begin
        count[k] <= (clear ? 11'd0 : count[k]) + {8'd0, step[k]};
      end
    end
  end

  assign counts = count;

  // PREFIX SUMS

  logic             first_stage;
  logic             second_stage;
  logic             root_stage;
  logic [3:0][9:0]  lower;
  logic [3:0][9:0]  upper;
  logic [9:0]       half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
      root_stage <= 1'b0;
    end else begin
      first_stage <= root_start || (o_count && o_last && o_level != 4'd9);
      second_stage <= first_stage;
      root_stage <= root_start;
    end
  end

  always_ff @(posedge clk) begin
    if (first_stage) begin
      lower[0] <= 10'd0;
      lower[1] <= count[0][9:0];
      lower[2] <= count[0][9:0] + count[1][9:0];
      lower[3] <= count[0][9:0] + count[1][9:0] + count[2][9:0];
      half <= count[0][9:0] + count[1][9:0] + count[2][9:0] + count[3][9:0];
      upper[0] <= 10'd0;
      upper[1] <= count[4][9:0];
      upper[2] <= count[4][9:0] + count[5][9:0];
      upper[3] <= count[4][9:0] + count[5][9:0] + count[6][9:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      starts[k] = node_base + lower[k];
      starts[k + 4] = node_base + half + upper[k];
    end
  end

  assign starts_valid = second_stage;
  assign prefix_busy = first_stage || second_stage;

  // OCCUPANCY BYTE

  logic [7:0] group_byte;
  logic [7:0] root_byte;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      group_byte[k] = (!o_first && count[k] != 11'd0) || increments[k] != 3'd0;
      root_byte[k] = count[k] != 11'd0;
    end
  end

  assign byte_valid = (o_count && o_last) || (first_stage && root_stage);
  assign byte_value = o_count ? group_byte : root_byte;
  assign byte_last = o_count && o_tile_last;

endmodule
