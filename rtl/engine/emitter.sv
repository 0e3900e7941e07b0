// Emitter: in-order job queue of occupancy bytes and small-node subtrees.
module emitter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // jobs
  input  logic             job_reserve,
  output logic             job_room,
  input  logic             job_valid,
  input  logic             job_small,
  input  logic             job_last,
  input  logic [3:0]       job_level,
  input  logic [3:0]       job_mask,
  input  logic [7:0]       job_byte,
  input  logic [3:0][29:0] job_points,

  // occupancy stream
  output logic             out_valid,
  output logic [7:0]       out_data,
  output logic             out_last,
  input  logic             out_ready
);

  localparam int JOBS = 8;
  localparam int NODES = 4;        // small-node jobs whose points are held

  // Level at which two points of one node part, 10 for equal points
  function automatic logic [3:0] parting_level(input logic [29:0] a, input logic [29:0] b);
    logic [9:0] differ;

    differ = (a[29:20] ^ b[29:20]) | (a[19:10] ^ b[19:10]) | (a[9:0] ^ b[9:0]);
    parting_level = 4'd10;
    for (int level = 9; level >= 0; level--) begin
      if (differ[9 - level]) begin
        parting_level = 4'(level);
      end
    end
  endfunction

  // Pre-order key: the octants of levels 0 to 9, root first
  function automatic logic [29:0] order_key(input logic [29:0] point);
    for (int level = 0; level < 10; level++) begin
      order_key[29 - 3 * level -: 3] = {point[29 - level], point[19 - level], point[9 - level]};
    end
  endfunction

  // JOB QUEUE

  logic [JOBS-1:0][17:0]   jobs;
  logic [2:0]              head;
  logic [2:0]              tail;
  logic [3:0]              held;
  logic [3:0]              reserved;
  logic                    take;
  logic                    next_small;
  logic [NODES-1:0][119:0] nodes;
  logic [1:0]              node_head;
  logic [1:0]              node_tail;
  logic [2:0]              nodes_held;
  logic                    node_write;
  logic                    node_take;

  // Every reservation may turn into a small-node job, so it counts against both queues.
  assign job_room = held + reserved < 4'(JOBS) && {1'b0, nodes_held} + reserved < 4'(NODES);
  assign node_write = job_valid && job_small;
  assign node_take = take && next_small;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      held <= 4'd0;
      reserved <= 4'd0;
      node_head <= 2'd0;
      node_tail <= 2'd0;
      nodes_held <= 3'd0;
    end else begin
      held <= held + {3'd0, job_valid} - {3'd0, take};
      reserved <= reserved + {3'd0, job_reserve} - {3'd0, job_valid};
      nodes_held <= nodes_held + {2'd0, node_write} - {2'd0, node_take};
      if (job_valid) begin
        tail <= tail + 3'd1;
      end
      if (take) begin
        head <= head + 3'd1;
      end
      if (node_write) begin
        node_tail <= node_tail + 2'd1;
      end
      if (node_take) begin
        node_head <= node_head + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < JOBS; entry++) begin : g_job
    logic        job_clk;
    logic [17:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((job_valid && tail == 3'(entry)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      stored <= {job_small, job_last, job_level, job_mask, job_byte};
    end

    assign jobs[entry] = stored;
  end

  // Points of small-node jobs
  for (genvar entry = 0; entry < NODES; entry++) begin : g_node
    logic         node_clk;
    logic [119:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((node_write && node_tail == 2'(entry)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      stored <= job_points;
    end

    assign nodes[entry] = stored;
  end

  // CURRENT JOB

  logic             next_last;
  logic [3:0]       next_level;
  logic [3:0]       next_mask;
  logic [7:0]       next_byte;
  logic [3:0][29:0] next_points;
  logic             current_clk;
  logic             current_valid;
  logic             current_small;
  logic             current_last;
  logic [3:0]       current_mask;
  logic [7:0]       current_byte;
  logic [3:0][29:0] current_points;
  logic             advance;
  logic             final_byte;

  assign {next_small, next_last, next_level, next_mask, next_byte} = jobs[head];
  assign next_points = nodes[node_head];
  assign advance = !out_valid || out_ready;
  assign take = (!current_valid || (advance && final_byte)) && held != 4'd0;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_small <= next_small;
    current_last <= next_last;
    current_mask <= next_mask;
    current_byte <= next_byte;
    current_points <= next_points;
  end

  // PAIRS OF POINTS

  logic [3:0][3:0][3:0] parting;    // level at which two points part
  logic [3:0][3:0]      precedes;   // point a comes first in the stream

  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar b = 0; b < 4; b++) begin : g_column
      if (a < b) begin : g_pair
        logic [3:0] pair_parting;
        logic       pair_precedes;

        // Equal points keep their lane order.
        always_ff @(posedge current_clk) begin
          pair_parting <= parting_level(next_points[a], next_points[b]);
          pair_precedes <= order_key(next_points[a]) <= order_key(next_points[b]);
        end

        assign parting[a][b] = pair_parting;
        assign parting[b][a] = pair_parting;
        assign precedes[a][b] = pair_precedes;
        assign precedes[b][a] = !pair_precedes;
      end else if (a == b) begin : g_same
        assign parting[a][b] = 4'd10;
        assign precedes[a][b] = 1'b1;
      end
    end
  end

  // SUBTREE WALK
  // Each distinct point, in stream order, emits the nodes of its path below the level where it parts
  // from the previous one. A node's byte holds the octants of every point that shares the node.

  logic            top;          // the next byte is the job's own node
  logic [3:0]      point_now;    // one-hot, the point whose path is walked
  logic [3:0]      level_now;
  logic [3:0]      pending;      // points whose path has not started
  logic [3:0]      covered;      // shares its level-9 node with an earlier point
  logic [3:0]      waiting;
  logic [3:0]      first;
  logic [3:0][3:0] parting_now;
  logic [3:0]      start_level;
  logic [3:0]      bit_index;
  logic [3:0][2:0] octant;
  logic [3:0]      member;
  logic [7:0]      walk_byte;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      covered[q] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (p != q && current_mask[p] && precedes[p][q] && parting[p][q] >= 4'd9) begin
          covered[q] = 1'b1;
        end
      end
    end
  end

  assign waiting = pending & ~covered;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      first[q] = waiting[q];
      for (int p = 0; p < 4; p++) begin
        if (p != q && waiting[p] && !precedes[q][p]) begin
          first[q] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      parting_now[q] = 4'd0;
      for (int p = 0; p < 4; p++) begin
        if (point_now[p]) begin
          parting_now[q] = parting_now[q] | parting[p][q];
        end
      end
    end
  end

  always_comb begin
    start_level = 4'd0;
    for (int q = 0; q < 4; q++) begin
      if (first[q]) begin
        start_level = start_level | parting_now[q];
      end
    end
    start_level = start_level + 4'd1;
  end

  assign final_byte = !current_small || (level_now == 4'd9 && (top || waiting == 4'd0));

  // Occupancy byte of the node
  assign bit_index = 4'd9 - level_now;

  for (genvar q = 0; q < 4; q++) begin : g_octant
    logic [9:0] x;
    logic [9:0] y;
    logic [9:0] z;

    assign x = current_points[q][29:20];
    assign y = current_points[q][19:10];
    assign z = current_points[q][9:0];
    assign octant[q] = {x[bit_index], y[bit_index], z[bit_index]};
    assign member[q] = current_mask[q] && (top || parting_now[q] >= level_now);
  end

  always_comb begin
    walk_byte = 8'd0;
    for (int q = 0; q < 4; q++) begin
      if (member[q]) begin
        walk_byte = walk_byte | (8'd1 << octant[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      top <= 1'b0;
      point_now <= 4'd0;
      level_now <= 4'd0;
      pending <= 4'd0;
    end else if (take) begin
      current_valid <= 1'b1;
      top <= 1'b1;
      level_now <= next_level;
      pending <= next_mask;
    end else if (current_valid && advance) begin
      if (final_byte) begin
        current_valid <= 1'b0;
      end else begin
        top <= 1'b0;
        if (top || level_now == 4'd9) begin
          point_now <= first;
          pending <= pending & ~first;
          level_now <= top ? level_now + 4'd1 : start_level;
        end else begin
          level_now <= level_now + 4'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
      out_last <= 1'b0;
    end else if (advance) begin
      out_valid <= current_valid;
      if (current_valid) begin
        out_data <= current_small ? walk_byte : current_byte;
        out_last <= current_last && final_byte;
      end
    end
  end

endmodule
