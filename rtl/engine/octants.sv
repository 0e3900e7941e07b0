// Octant stage: lane octants, ranks and octant counts of one read group.
module octants (
  input  logic             clk,
  input  logic             rst_n,

  // read group from the captures
  input  logic [7:0][29:0] bank_data,
  input  logic             o_move,
  input  logic             o_small,
  input  logic             o_set,
  input  logic [3:0]       o_mask,
  input  logic [3:0]       o_level,
  input  logic [9:0]       o_select,
  input  logic [7:0]       o_address,
  input  logic             o_tile_last,
  input  logic [4:0]       o_stamp,
  input  logic             squash,

  // counts of the group
  output logic [7:0][2:0]  increments,

  // small node job
  output logic             small_valid,
  output logic [3:0][29:0] small_points,
  output logic [3:0]       small_mask,
  output logic [3:0]       small_level,
  output logic             small_last,

  // move group at the destination stage
  output logic             d_valid,
  output logic [3:0]       d_lanes,
  output logic [3:0][2:0]  d_octant,
  output logic [3:0][1:0]  d_rank,
  output logic [3:0][29:0] d_point,
  output logic [7:0][2:0]  d_increments,
  output logic [7:0]       d_address,
  output logic [4:0]       d_stamp
);

  // LANES

  logic [3:0][29:0] point;
  logic [3:0][2:0]  octant;
  logic [3:0][1:0]  rank;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [29:0] lane_point;

    assign lane_point = o_set ? bank_data[4 + lane] : bank_data[lane];
    assign point[lane] = lane_point;
    assign octant[lane] = {|(lane_point[29:20] & o_select), |(lane_point[19:10] & o_select), |(lane_point[9:0] & o_select)};
  end

  // RANKS AND COUNTS

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rank[lane] = 2'd0;
      for (int earlier = 0; earlier < 3; earlier++) begin
        if (earlier < lane && o_mask[earlier] && octant[earlier] == octant[lane]) begin
          rank[lane] = rank[lane] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      increments[k] = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (o_mask[lane] && octant[lane] == 3'(k)) begin
          increments[k] = increments[k] + 3'd1;
        end
      end
    end
  end

  // SMALL NODE

  assign small_valid = o_small;
  assign small_points = point;
  assign small_mask = o_mask;
  assign small_level = o_level;
  assign small_last = o_tile_last;

  // DESTINATION STAGE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= o_move && !squash;
    end
  end

  always_ff @(posedge clk) begin
    d_lanes <= o_mask;
    d_octant <= octant;
    d_rank <= rank;
    d_point <= point;
    d_increments <= increments;
    d_address <= o_address;
    d_stamp <= o_stamp;
  end

endmodule
