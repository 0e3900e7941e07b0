// Tile sequencer: load addressing, node selection, child frame and bank read issue.
module sequencer (
  input  logic             clk,
  input  logic             rst_n,

  // load
  input  logic             ld_in_valid,
  input  logic             ld_in_last,
  output logic             load_write,
  output logic             load_first,
  output logic [9:0]       load_index,
  output logic             busy,
  output logic             done,

  // prefix sums of the current node
  output logic             root_start,
  output logic [9:0]       node_base,
  input  logic             prefix_busy,
  input  logic             starts_valid,
  input  logic [7:0][9:0]  starts,
  input  logic [7:0][10:0] counts,

  // stack
  output logic             push,
  output logic [24:0]      push_entry,
  output logic             pop,
  input  logic [24:0]      top_entry,
  input  logic             stack_ready,
  input  logic             stack_empty,
  input  logic             stack_last,
  output logic             frame_empty,

  // emitter credit
  input  logic             job_room,
  output logic             job_reserve,

  // bank reads
  output logic             read_valid,
  output logic             read_set,
  output logic [3:0][7:0]  read_address,
  output logic             write_set,

  // read groups at the octant stage
  output logic             o_count,
  output logic             o_move,
  output logic             o_small,
  output logic             o_set,
  output logic [3:0]       o_mask,
  output logic             o_first,
  output logic             o_last,
  output logic [3:0]       o_level,
  output logic [9:0]       o_select,                 // one-hot coordinate bit of o_level
  output logic [7:0]       o_address,
  output logic             o_tile_last,
  output logic [4:0]       o_stamp,

  // move pass state
  input  logic             squash,
  input  logic [7:0]       d_address,
  input  logic             d_valid,
  input  logic             x_valid,
  input  logic             queues_empty,
  output logic [4:0]       now
);

  typedef enum logic [2:0] {
    SMALL,
    COUNT,
    GAP,
    MOVE,
    DRAIN
  } phase_t;

  logic        select_root;
  logic        select_frame;
  logic        select_stack;
  logic        select;
  logic [9:0]  select_base;
  logic [10:0] select_count;
  logic [3:0]  select_level;
  logic [9:0]  select_end;
  logic        select_small;
  logic [3:0]  select_lanes;
  logic [3:0]  select_wrap;
  logic        select_leaf;
  logic        select_tile_last;
  logic        candidate;

  // LOAD

  logic        loading;
  logic        root_pending;
  logic [10:0] loaded;
  logic [10:0] root_count;
  logic        load_end;

  assign load_first = ld_in_valid && !busy;
  assign load_write = ld_in_valid && (!busy || loading);
  assign load_index = load_first ? 10'd0 : loaded[9:0];
  assign load_end = ld_in_last && (loading || load_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      loaded <= 11'd0;
      root_pending <= 1'b0;
      root_count <= 11'd0;
    end else begin
      if (load_write) begin
        loaded <= {1'b0, load_index} + 11'd1;
      end
      if (load_end) begin
        loading <= 1'b0;
        root_pending <= 1'b1;
        root_count <= (load_first ? 11'd0 : loaded) + {10'd0, load_write};
      end else if (load_first) begin
        loading <= 1'b1;
      end
      if (select_root) begin
        root_pending <= 1'b0;
      end
    end
  end

  // NODE REGISTER

  phase_t     phase;
  logic       node_valid;
  logic       node_fresh;     // no group of the node issued yet
  logic       node_root;
  logic [3:0] node_level;
  logic       node_tile_last;
  logic [7:0] first_address;
  logic [7:0] last_address;
  logic [3:0] first_mask;
  logic [3:0] last_mask;
  logic [3:0] lane_wrap;      // lanes of a small node that read the next word
  logic [7:0] issue_address;
  logic       node_done;
  logic       node_free;

  // FRAME OF CHILDREN

  logic [7:0]       frame_mask;
  logic [7:0][9:0]  frame_start;
  logic [7:0][10:0] frame_count;
  logic [3:0]       frame_level;
  logic [2:0]       lowest;
  logic [2:0]       highest;
  logic [3:0]       frame_size;   // entries left in the frame
  logic             frame_single;

  always_comb begin
    lowest = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (frame_mask[k]) begin
        lowest = 3'(k);
      end
    end
  end

  always_comb begin
    highest = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (frame_mask[k]) begin
        highest = 3'(k);
      end
    end
  end

  assign frame_empty = frame_mask == 8'd0;
  assign frame_single = frame_size == 4'd1;

  // SELECTION

  assign node_free = !node_valid || node_done;
  assign candidate = root_pending || !frame_empty || stack_ready;
  assign select = candidate && node_free && job_room;
  assign select_root = select && root_pending;
  assign select_frame = select && !root_pending && !frame_empty;
  assign select_stack = select && !root_pending && frame_empty;
  assign pop = select_stack;
  assign job_reserve = select;

  // The candidate is chosen from registers alone, so the node fields do not wait for the select decision.
  always_comb begin
    if (root_pending) begin
      select_base = 10'd0;
      select_count = root_count;
      select_level = 4'd0;
    end else if (!frame_empty) begin
      select_base = frame_start[lowest];
      select_count = frame_count[lowest];
      select_level = frame_level;
    end else begin
      select_base = top_entry[24:15];
      select_count = top_entry[14:4];
      select_level = top_entry[3:0];
    end
  end

  assign select_end = select_base + select_count[9:0] - 10'd1;
  assign select_small = select_count <= 11'd4;
  assign select_leaf = select_small || select_level == 4'd9;

  // Lanes of a small node
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      select_lanes[lane] = {1'b0, 2'(lane) - select_base[1:0]} < select_count[2:0];
      select_wrap[lane] = select_small && 2'(lane) < select_base[1:0];
    end
  end

  // The last job of a tile is known at selection, because only a leaf can end the walk.
  always_comb begin
    if (root_pending) begin
      select_tile_last = select_small;
    end else if (!frame_empty) begin
      select_tile_last = select_leaf && frame_single && stack_empty;
    end else begin
      select_tile_last = select_leaf && stack_last;
    end
  end

  // ISSUE

  logic       move_busy;
  logic       reads_pending;
  logic       hazard_clear;
  logic       issue;
  logic       group_first;
  logic       group_last;
  logic [3:0] group_mask;
  logic       r_valid;
  logic       c_valid;
  logic       r_move;
  logic       c_move;

  // Count and small-node reads never wait for each other, only for the writes of a move.
  assign reads_pending = (r_valid && r_move) || (c_valid && c_move) || o_move || d_valid;
  assign move_busy = reads_pending || x_valid || !queues_empty;

  // A node that will build a frame waits until the old frame is nearly pushed out.
  assign hazard_clear = !move_busy && (frame_size <= 4'd4 || node_level == 4'd9 || phase == SMALL);

  always_comb begin
    case (phase)
      SMALL, COUNT: issue = node_valid && (!node_fresh || hazard_clear);
      MOVE: issue = node_valid;
      default: issue = 1'b0;
    endcase
  end

  assign group_first = issue_address == first_address;
  assign group_last = issue_address == last_address;
  assign group_mask = (group_first ? first_mask : 4'b1111) & (group_last ? last_mask : 4'b1111);

  // A read dropped by a squash still reaches the bank, where it does no harm.
  assign read_valid = issue;
  assign read_set = node_level[0];

  // The points of a small node lie in four different banks, so one read cycle fetches them all.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_address[lane] = lane_wrap[lane] ? last_address : issue_address;
    end
  end

  always_comb begin
    case (phase)
      SMALL: node_done = node_valid && issue;
      COUNT: node_done = node_valid && issue && group_last && node_level == 4'd9;
      DRAIN: node_done = node_valid && !reads_pending;
      default: node_done = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_fresh <= 1'b0;
      node_root <= 1'b0;
      phase <= SMALL;
      node_base <= 10'd0;
      node_level <= 4'd0;
      node_tile_last <= 1'b0;
      first_address <= 8'd0;
      last_address <= 8'd0;
      first_mask <= 4'd0;
      last_mask <= 4'd0;
      lane_wrap <= 4'd0;
      issue_address <= 8'd0;
      write_set <= 1'b1;
    end else begin
      if (select) begin
        node_valid <= 1'b1;
        node_fresh <= 1'b1;
        node_root <= select_root;
        node_base <= select_base;
        node_level <= select_level;
        node_tile_last <= select_tile_last;
        first_address <= select_base[9:2];
        last_address <= select_end[9:2];
        first_mask <= select_small ? select_lanes : 4'b1111 << select_base[1:0];
        last_mask <= select_small ? 4'b1111 : 4'b1111 >> (2'd3 - select_end[1:0]);
        lane_wrap <= select_wrap;
        issue_address <= select_base[9:2];
        if (select_small) begin
          phase <= SMALL;
        end else if (select_root) begin
          phase <= MOVE;
        end else begin
          phase <= COUNT;
        end
      end else begin
        if (node_done) begin
          node_valid <= 1'b0;
        end
        if (node_root) begin
          node_root <= 1'b0;
        end
        if (squash) begin
          phase <= MOVE;
          issue_address <= d_address;
        end else if (issue) begin
          node_fresh <= 1'b0;
          issue_address <= issue_address + 8'd1;
          if (phase == COUNT && group_last) begin
            phase <= GAP;
          end
          if (phase == MOVE && group_last) begin
            phase <= DRAIN;
          end
        end else if (phase == GAP) begin
          phase <= MOVE;
          issue_address <= first_address;
        end
      end
      if (phase == MOVE && issue) begin
        write_set <= !node_level[0];
      end
    end
  end

  assign root_start = node_root && phase == MOVE;

  // FRAME UPDATE

  logic frame_pushes;

  // The last child leaves the frame by push only while the node cannot finish, so it is never pushed and selected at once.
  assign frame_pushes = frame_size >= 4'd2
                     || (frame_single && node_valid && (phase == GAP || phase == MOVE || (phase == COUNT && node_level != 4'd9)));
  assign push = frame_pushes;
  assign push_entry = {frame_start[highest], frame_count[highest], frame_level};

  logic [7:0] children;
  logic [3:0] child_total;

  always_comb begin
    child_total = 4'd0;
    for (int k = 0; k < 8; k++) begin
      children[k] = counts[k] != 11'd0;
      child_total = child_total + {3'd0, children[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_mask <= 8'd0;
      frame_size <= 4'd0;
      frame_level <= 4'd0;
    end else if (starts_valid) begin
      frame_mask <= children;
      frame_size <= child_total;
      frame_level <= node_level + 4'd1;
    end else begin
      frame_size <= frame_size - {3'd0, select_frame} - {3'd0, frame_pushes};
      if (select_frame) begin
        frame_mask[lowest] <= 1'b0;
      end
      if (frame_pushes) begin
        frame_mask[highest] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starts_valid) begin
      frame_start <= starts;
      frame_count <= counts;
    end
  end

  // READ GROUP TAGS

  logic       r_count;
  logic       r_small;
  logic       r_set;
  logic [3:0] r_mask;
  logic       r_first;
  logic       r_last;
  logic [3:0] r_level;
  logic [7:0] r_address;
  logic       r_tile_last;
  logic [4:0] r_stamp;
  logic       c_count;
  logic       c_small;
  logic       c_set;
  logic [3:0] c_mask;
  logic       c_first;
  logic       c_last;
  logic [3:0] c_level;
  logic [7:0] c_address;
  logic       c_tile_last;
  logic [4:0] c_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      o_count <= 1'b0;
      o_move <= 1'b0;
      o_small <= 1'b0;
    end else begin
      r_valid <= issue && !squash;
      c_valid <= r_valid && !squash;
      o_count <= c_count && c_valid;
      o_move <= c_move && c_valid && !squash;
      o_small <= c_small && c_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_count <= phase == COUNT;
    r_move <= phase == MOVE;
    r_small <= phase == SMALL;
    r_set <= read_set;
    r_mask <= group_mask;
    r_first <= group_first;
    r_last <= group_last;
    r_level <= node_level;
    r_address <= issue_address;
    r_tile_last <= node_tile_last;
    r_stamp <= now + 5'd1;
    c_count <= r_count;
    c_move <= r_move;
    c_small <= r_small;
    c_set <= r_set;
    c_mask <= r_mask;
    c_first <= r_first;
    c_last <= r_last;
    c_level <= r_level;
    c_address <= r_address;
    c_tile_last <= r_tile_last;
    c_stamp <= r_stamp;
    o_set <= c_set;
    o_mask <= c_mask;
    o_first <= c_first;
    o_last <= c_last;
    o_level <= c_level;
    o_select <= 10'd1 << (4'd9 - c_level);
    o_address <= c_address;
    o_tile_last <= c_tile_last;
    o_stamp <= c_stamp;
  end

  // TILE STATE

  assign done = busy && !loading && !root_pending && !node_valid && frame_empty && stack_empty
             && !move_busy && !prefix_busy && !r_valid && !c_valid && !o_count && !o_small;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load_first) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // TURNAROUND CHECK

  logic       move_busy_q;
  logic       drained;        // the last write of a move is at the bank in this cycle
  logic       turn_pending;
  logic       turn_check;
  logic [2:0] turn_count;
  logic [2:0] turn_age;

  assign drained = move_busy_q && !move_busy;
  assign turn_check = drained ? node_valid && node_fresh && node_level[0] == write_set : turn_pending;
  assign turn_age = drained ? 3'd0 : turn_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 5'd0;
      move_busy_q <= 1'b0;
      turn_pending <= 1'b0;
      turn_count <= 3'd0;
    end else begin
      now <= now + 5'd1;
      move_busy_q <= move_busy;
      turn_pending <= turn_check && !issue;
      if (turn_age != 3'd7) begin
        turn_count <= turn_age + 3'd1;
      end
    end
  end

  // A node popped before a move drains reads the written set at most four cycles after the last write.
  assert property (@(posedge clk) disable iff (!rst_n) !(turn_check && issue) || turn_age <= 3'd3);

endmodule
