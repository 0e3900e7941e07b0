// Destination stage: child cursors and the destination index of each lane.
module cursors (
  input  logic             clk,
  input  logic             rst_n,

  // prefix sums
  input  logic             starts_valid,
  input  logic [7:0][9:0]  starts,

  // move group from the octant stage
  input  logic             d_valid,
  input  logic [3:0]       d_lanes,
  input  logic [3:0][2:0]  d_octant,
  input  logic [3:0][1:0]  d_rank,
  input  logic [3:0][29:0] d_point,
  input  logic [7:0][2:0]  d_increments,
  input  logic [4:0]       d_stamp,

  // queue space
  input  logic             room,
  output logic             squash,

  // crossbar stage
  output logic             x_valid,
  output logic [3:0]       x_lanes,
  output logic [3:0][9:0]  x_index,
  output logic [3:0][29:0] x_point,
  output logic [4:0]       x_stamp
);

  logic [7:0][9:0] cursor;
  logic            go;

  // A group that might not fit in a queue is dropped and read again, so the recurrence never waits on the queues.
  assign go = d_valid && room;
  assign squash = d_valid && !room;

  // CURSORS

  always_ff @(posedge clk) begin
    if (starts_valid) begin
      cursor <= starts;
    end else if (go) begin
      for (int k = 0; k < 8; k++) begin
        cursor[k] <= cursor[k] + {7'd0, d_increments[k]};
      end
    end
  end

  // DESTINATIONS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    x_lanes <= d_lanes;
    x_point <= d_point;
    x_stamp <= d_stamp;
    for (int lane = 0; lane < 4; lane++) begin
      x_index[lane] <= cursor[d_octant[lane]] + {8'd0, d_rank[lane]};
    end
  end

endmodule
