// Octree engine: builds one tile's occupancy byte stream from its points.
module oct_engine #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        ld_valid,
  input  logic [29:0] ld_data,
  input  logic        ld_last,
  output logic        ld_ready,
  output logic        ld_done,

  output logic        oc_valid,
  output logic [7:0]  oc_data,
  output logic        oc_last,
  input  logic        oc_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // RESETS AND CLOCKS

  logic core_rst_n;
  logic ring_reset_n;
  logic work_clk;
  logic busy;
  logic ld_in_valid;
  logic ld_in_last;
  logic [29:0] ld_in_data;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The tile datapath stops between tiles. The load register and the emitter stay on the free-running clock.
  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy || ld_in_valid || ld_in_last || !core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (work_clk)
  );

  assign scan_out = 8'd0;

  // LOAD INPUT

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ld_in_valid <= 1'b0;
      ld_in_last <= 1'b0;
    end else begin
      ld_in_valid <= ld_valid;
      ld_in_last <= ld_last;
    end
  end

  always_ff @(posedge clk) begin
    ld_in_data <= ld_data;
  end

  // SEQUENCER

  logic             load_write;
  logic             load_first;
  logic [9:0]       load_index;
  logic             done;
  logic             root_start;
  logic [9:0]       node_base;
  logic             prefix_busy;
  logic             starts_valid;
  logic [7:0][9:0]  starts;
  logic [7:0][10:0] counts;
  logic             push;
  logic [24:0]      push_entry;
  logic             pop;
  logic [24:0]      top_entry;
  logic             stack_ready;
  logic             stack_empty;
  logic             stack_last;
  logic             frame_empty;
  logic             job_room;
  logic             job_reserve;
  logic             read_valid;
  logic             read_set;
  logic [3:0][7:0]  read_address;
  logic             write_set;
  logic             o_count;
  logic             o_move;
  logic             o_small;
  logic             o_set;
  logic [3:0]       o_mask;
  logic             o_first;
  logic             o_last;
  logic [3:0]       o_level;
  logic [9:0]       o_select;
  logic [7:0]       o_address;
  logic             o_tile_last;
  logic [4:0]       o_stamp;
  logic             squash;
  logic [7:0]       d_address;
  logic             d_valid;
  logic             x_valid;
  logic             queues_empty;
  logic [4:0]       now;

  sequencer u_sequencer (
    .clk          (work_clk),
    .rst_n        (core_rst_n),
    .ld_in_valid  (ld_in_valid),
    .ld_in_last   (ld_in_last),
    .load_write   (load_write),
    .load_first   (load_first),
    .load_index   (load_index),
    .busy         (busy),
    .done         (done),
    .root_start   (root_start),
    .node_base    (node_base),
    .prefix_busy  (prefix_busy),
    .starts_valid (starts_valid),
    .starts       (starts),
    .counts       (counts),
    .push         (push),
    .push_entry   (push_entry),
    .pop          (pop),
    .top_entry    (top_entry),
    .stack_ready  (stack_ready),
    .stack_empty  (stack_empty),
    .stack_last   (stack_last),
    .frame_empty  (frame_empty),
    .job_room     (job_room),
    .job_reserve  (job_reserve),
    .read_valid   (read_valid),
    .read_set     (read_set),
    .read_address (read_address),
    .write_set    (write_set),
    .o_count      (o_count),
    .o_move       (o_move),
    .o_small      (o_small),
    .o_set        (o_set),
    .o_mask       (o_mask),
    .o_first      (o_first),
    .o_last       (o_last),
    .o_level      (o_level),
    .o_select     (o_select),
    .o_address    (o_address),
    .o_tile_last  (o_tile_last),
    .o_stamp      (o_stamp),
    .squash       (squash),
    .d_address    (d_address),
    .d_valid      (d_valid),
    .x_valid      (x_valid),
    .queues_empty (queues_empty),
    .now          (now)
  );

  stack u_stack (
    .clk         (work_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .push        (push),
    .push_entry  (push_entry),
    .pop         (pop),
    .frame_empty (frame_empty),
    .top_entry   (top_entry),
    .stack_ready (stack_ready),
    .stack_empty (stack_empty),
    .stack_last  (stack_last)
  );

  // BANKS

  logic [3:0]        queue_write;
  logic [3:0][7:0]   queue_address;
  logic [3:0][29:0]  queue_point;
  logic [7:0][29:0]  bank_data;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar lane = 0; lane < 4; lane++) begin : g_bank
      logic read_hit;
      logic write_hit;
      logic load_hit;

      assign read_hit = read_valid && read_set == 1'(set);
      assign write_hit = queue_write[lane] && write_set == 1'(set);
      assign load_hit = set == 0 && load_write && load_index[1:0] == 2'(lane);

      bank u_bank (
        .clk        (work_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .access     (read_hit || write_hit || load_hit),
        .write      (write_hit || load_hit),
        .address    (read_hit ? read_address[lane] : (write_hit ? queue_address[lane] : load_index[9:2])),
        .write_data (write_hit ? queue_point[lane] : ld_in_data),
        .read_data  (bank_data[4 * set + lane])
      );
    end
  end

  // OCTANTS AND COUNTERS

  logic [7:0][2:0]  increments;
  logic             small_valid;
  logic [3:0][29:0] small_points;
  logic [3:0]       small_mask;
  logic [3:0]       small_level;
  logic             small_last;
  logic [3:0]       d_lanes;
  logic [3:0][2:0]  d_octant;
  logic [3:0][1:0]  d_rank;
  logic [3:0][29:0] d_point;
  logic [7:0][2:0]  d_increments;
  logic [4:0]       d_stamp;
  logic             byte_valid;
  logic [7:0]       byte_value;
  logic             byte_last;

  octants u_octants (
    .clk          (work_clk),
    .rst_n        (core_rst_n),
    .bank_data    (bank_data),
    .o_move       (o_move),
    .o_small      (o_small),
    .o_set        (o_set),
    .o_mask       (o_mask),
    .o_level      (o_level),
    .o_select     (o_select),
    .o_address    (o_address),
    .o_tile_last  (o_tile_last),
    .o_stamp      (o_stamp),
    .squash       (squash),
    .increments   (increments),
    .small_valid  (small_valid),
    .small_points (small_points),
    .small_mask   (small_mask),
    .small_level  (small_level),
    .small_last   (small_last),
    .d_valid      (d_valid),
    .d_lanes      (d_lanes),
    .d_octant     (d_octant),
    .d_rank       (d_rank),
    .d_point      (d_point),
    .d_increments (d_increments),
    .d_address    (d_address),
    .d_stamp      (d_stamp)
  );

  counters u_counters (
    .clk          (work_clk),
    .rst_n        (core_rst_n),
    .load_write   (load_write),
    .load_first   (load_first),
    .load_octant  ({ld_in_data[29], ld_in_data[19], ld_in_data[9]}),
    .o_count      (o_count),
    .o_first      (o_first),
    .o_last       (o_last),
    .o_level      (o_level),
    .o_tile_last  (o_tile_last),
    .increments   (increments),
    .root_start   (root_start),
    .node_base    (node_base),
    .prefix_busy  (prefix_busy),
    .starts_valid (starts_valid),
    .starts       (starts),
    .counts       (counts),
    .byte_valid   (byte_valid),
    .byte_value   (byte_value),
    .byte_last    (byte_last)
  );

  // MOVE PASS

  logic             room;
  logic [3:0]       x_lanes;
  logic [3:0][9:0]  x_index;
  logic [3:0][29:0] x_point;
  logic [4:0]       x_stamp;
  logic [3:0]       queue_room;
  logic [3:0]       queue_empty;

  cursors u_cursors (
    .clk          (work_clk),
    .rst_n        (core_rst_n),
    .starts_valid (starts_valid),
    .starts       (starts),
    .d_valid      (d_valid),
    .d_lanes      (d_lanes),
    .d_octant     (d_octant),
    .d_rank       (d_rank),
    .d_point      (d_point),
    .d_increments (d_increments),
    .d_stamp      (d_stamp),
    .room         (room),
    .squash       (squash),
    .x_valid      (x_valid),
    .x_lanes      (x_lanes),
    .x_index      (x_index),
    .x_point      (x_point),
    .x_stamp      (x_stamp)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    bank_queue #(
      .DEPTH (QUEUE_DEPTH),
      .BANK  (lane)
    ) u_queue (
      .clk           (work_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .now           (now),
      .x_valid       (x_valid),
      .x_lanes       (x_lanes),
      .x_index       (x_index),
      .x_point       (x_point),
      .x_stamp       (x_stamp),
      .write_valid   (queue_write[lane]),
      .write_address (queue_address[lane]),
      .write_point   (queue_point[lane]),
      .room          (queue_room[lane]),
      .empty         (queue_empty[lane])
    );
  end

  assign room = &queue_room;
  assign queues_empty = &queue_empty;

  // EMITTER

  logic out_valid;
  logic tile_end;

  emitter u_emitter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .job_reserve (job_reserve),
    .job_room    (job_room),
    .job_valid   (small_valid || byte_valid),
    .job_small   (small_valid),
    .job_last    (small_valid ? small_last : byte_last),
    .job_level   (small_level),
    .job_mask    (small_mask),
    .job_byte    (byte_value),
    .job_points  (small_points),
    .out_valid   (out_valid),
    .out_data    (oc_data),
    .out_last    (oc_last),
    .out_ready   (oc_ready)
  );

  assign oc_valid = out_valid && core_rst_n;
  assign tile_end = oc_valid && oc_ready && oc_last;

  // TILE STATUS

  logic        slots_full;
  logic [15:0] tiles;
  logic [15:0] last_cycles;
  logic        enable;
  logic        enable_ready;
  logic        ready;

  tile_counters u_tile_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_start  (load_first),
    .tile_end    (tile_end),
    .slots_full  (slots_full),
    .tiles       (tiles),
    .last_cycles (last_cycles)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      ld_done <= 1'b0;
    end else begin
      ready <= !busy && !ld_valid && !ld_in_valid && !ld_in_last && enable && enable_ready && !slots_full;
      ld_done <= done;
    end
  end

  assign ld_ready = ready && core_rst_n;

  // REGISTER RING

  engine_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .enable_ready   (enable_ready),
    .tiles          (tiles),
    .last_cycles    (last_cycles)
  );

endmodule
