module oland_oct_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS AND CODES

  localparam int TILE_LIMIT = 4096;
  localparam int CANDIDATE_LIMIT = 4;
  localparam int SET_LIMIT = 32;
  localparam int FRAME_LIMIT = 16384;
  localparam int IMAGE_DEPTH = 131072;
  localparam int TILE_POINT_LIMIT = 1024;
  localparam int TILE_CYCLE_BUDGET = 16384;
  localparam int RING_NODES = 7;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 20;
  localparam real RING_PERIOD_NS = 10.013;
  localparam real RING_START_NS = 0.37;

  localparam int QUEUED = 0;
  localparam int DEALT = 1;
  localparam int DONE = 2;
  localparam int CANCELLED = 3;
  localparam int DISCARDED = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTS = 3;

  localparam logic [6:0] ORIGIN_X = 7'h00;
  localparam logic [6:0] SHIFT = 7'h06;
  localparam logic [6:0] COMMIT = 7'h07;
  localparam logic [6:0] SNAPSHOT = 7'h08;
  localparam logic [6:0] TILES = 7'h09;
  localparam logic [6:0] DROPPED = 7'h0B;
  localparam logic [6:0] OVERFLOW = 7'h0D;
  localparam logic [6:0] IDENTITY = 7'h0F;
  localparam logic [6:0] ACTIVE = 7'h10;
  localparam logic [6:0] ENABLE = 7'h00;
  localparam logic [6:0] LAST_CYCLES = 7'h0B;
  localparam logic [7:0] TOP_IDENTITY = 8'h4F;
  localparam logic [7:0] ENGINE_IDENTITY = 8'h45;

  typedef struct packed {
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
    logic [2:0] shift;
  } settings_t;

  // Input beat {2'b00, tuser, tlast, tdata} and its tile
  typedef struct {
    logic [67:0] beat;
    int tile;
    bit first;
    int gap;
  } send_t;

  typedef struct {
    logic valid;
    logic [7:0] data;
    logic [7:0] expect_data;
    logic [7:0] expect_mask;
    int frame;
    int position;
    bit check;
    bit reset;
    int replay;
  } ring_item_t;

  // CLOCKS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real period_ns = 1.0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock runs 13 ps slow of 10 ns, so its edges drift across every phase of the core clock.
  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #5.006;
      ring_clk = 1'b0;
      #(RING_PERIOD_NS - 5.006);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [63:0] s_pts_tdata = 64'h0;
  logic s_pts_tuser = 1'b0;
  logic s_pts_tlast = 1'b0;
  logic s_pts_tvalid = 1'b0;
  wire s_pts_tready;
  wire [31:0] m_occ_tdata;
  wire [3:0] m_occ_tkeep;
  wire [2:0] m_occ_tid;
  wire m_occ_tuser;
  wire m_occ_tlast;
  wire m_occ_tvalid;
  logic m_occ_tready = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  oland_oct dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_pts_tdata    (s_pts_tdata),
    .s_pts_tuser    (s_pts_tuser),
    .s_pts_tlast    (s_pts_tlast),
    .s_pts_tvalid   (s_pts_tvalid),
    .s_pts_tready   (s_pts_tready),
    .m_occ_tdata    (m_occ_tdata),
    .m_occ_tkeep    (m_occ_tkeep),
    .m_occ_tid      (m_occ_tid),
    .m_occ_tuser    (m_occ_tuser),
    .m_occ_tlast    (m_occ_tlast),
    .m_occ_tvalid   (m_occ_tvalid),
    .m_occ_tready   (m_occ_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // RESULTS

  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end

  // SETTING SETS

  settings_t set_value [SET_LIMIT];
  int set_count = 1;
  int default_set = 0;

  initial
    for (int i = 0; i < SET_LIMIT; i++)
      set_value[i] = '0;

  function automatic int add_set(input logic [15:0] origin_x, input logic [15:0] origin_y,
                                 input logic [15:0] origin_z, input int shift);
    settings_t value;
    value.origin_x = origin_x;
    value.origin_y = origin_y;
    value.origin_z = origin_z;
    value.shift = (shift >= 6) ? 3'd6 : 3'(shift);
    for (int i = 0; i < set_count; i++)
      if (set_value[i] == value)
        return i;
    if (set_count == SET_LIMIT) begin
      fail("bench: too many setting sets");
      return 0;
    end
    set_value[set_count] = value;
    set_count++;
    return set_count - 1;
  endfunction

  // TILE STORE

  logic [67:0] beat_store [$];
  logic [47:0] expect_store [$];

  logic [15:0] tile_number [TILE_LIMIT];
  int tile_first [TILE_LIMIT];
  int tile_length [TILE_LIMIT];
  int tile_state [TILE_LIMIT];
  int tile_seq [TILE_LIMIT];
  int tile_tid [TILE_LIMIT];
  longint tile_start [TILE_LIMIT];
  longint tile_end [TILE_LIMIT];
  int tile_match [TILE_LIMIT];
  int tile_candidates [TILE_LIMIT];
  longint tile_stalls [TILE_LIMIT];  // coder stall cycles before the tile started, then during it
  int candidate_set [TILE_LIMIT][CANDIDATE_LIMIT];
  int candidate_first [TILE_LIMIT][CANDIDATE_LIMIT];
  int candidate_length [TILE_LIMIT][CANDIDATE_LIMIT];
  int candidate_voxel_drops [TILE_LIMIT][CANDIDATE_LIMIT];
  int candidate_limit_drops [TILE_LIMIT][CANDIDATE_LIMIT];
  int tile_count = 0;
  int tile_lookup [int];
  int deal_count = 0;
  int tiles_in_flight = 0;
  logic [15:0] next_tile_number = 16'hC000;

  // Expected snapshot counters
  int dealt_packets = 0;
  int dealt_voxel_drops = 0;
  int dealt_limit_drops = 0;
  int engine_tiles [6];
  int engine_last_tile [6];

  initial
    for (int e = 0; e < 6; e++) begin
      engine_tiles[e] = 0;
      engine_last_tile[e] = -1;
    end

  function automatic int new_tile(input logic [15:0] number, input int first, input int length);
    int t;
    if (tile_count == TILE_LIMIT) begin
      fail("bench: tile store full");
      return 0;
    end
    t = tile_count;
    tile_count++;
    if (tile_lookup.exists(int'(number)))
      fail($sformatf("bench: tile number %h used twice", number));
    tile_lookup[int'(number)] = t;
    tile_number[t] = number;
    tile_first[t] = first;
    tile_length[t] = length;
    tile_state[t] = QUEUED;
    tile_seq[t] = -1;
    tile_tid[t] = -1;
    tile_start[t] = 0;
    tile_end[t] = 0;
    tile_match[t] = 0;
    tile_candidates[t] = 0;
    tile_stalls[t] = 0;
    return t;
  endfunction

  function automatic void add_candidate(input int t, input int set, input logic [47:0] beats [$],
                                        input int voxel_drops, input int limit_drops);
    int c;
    c = tile_candidates[t];
    if (c == CANDIDATE_LIMIT) begin
      fail("bench: too many candidates");
      return;
    end
    candidate_set[t][c] = set;
    candidate_first[t][c] = expect_store.size();
    candidate_length[t][c] = beats.size();
    candidate_voxel_drops[t][c] = voxel_drops;
    candidate_limit_drops[t][c] = limit_drops;
    foreach (beats[i])
      expect_store.push_back(beats[i]);
    tile_candidates[t] = c + 1;
  endfunction

  function automatic int kept_points(input int t, input int c);
    logic [47:0] header;
    header = expect_store[candidate_first[t][c]];
    return int'(header[26:16]);
  endfunction

  // Sets the packet matched
  function automatic int matched_sets(input int t);
    int mask;
    mask = 0;
    for (int c = 0; c < tile_candidates[t]; c++)
      if (tile_match[t][c])
        mask |= 1 << candidate_set[t][c];
    return mask;
  endfunction

  // REFERENCE

  // A module function is inlined at every call, which makes the bench slow to build, so the
  // heavy routines are static class methods, of which there is one copy.
  class Reference;
    static function automatic int unsigned morton(input logic [9:0] x, input logic [9:0] y, input logic [9:0] z);
      int unsigned key;
      key = 0;
      for (int b = 0; b < 10; b++)
        key |= 32'({x[b], y[b], z[b]}) << (3 * b);
      return key;
    endfunction

    static function automatic int octant(input int unsigned key, input int level);
      return int'((key >> (27 - 3 * level)) & 32'd7);
    endfunction

    static function automatic int unsigned prefix(input int unsigned key, input int level);
      return (level == 0) ? 32'd0 : (key >> (30 - 3 * level));
    endfunction

    // Packet of a tile under one setting set
    static function automatic void tile(input logic [67:0] beats [$], input settings_t settings,
                                        output logic [47:0] packet [$], output int voxel_drops, output int limit_drops);
      logic [15:0] number;
      bit have_reference;
      logic [17:0] reference_index;
      int kept;
      int unsigned keys [$];
      int unsigned unique_keys [$];
      logic [7:0] bytes [$];
      logic [31:0] header;

      packet.delete();
      number = beats[0][63:48];
      have_reference = 1'b0;
      reference_index = '0;
      kept = 0;
      voxel_drops = 0;

      foreach (beats[i]) begin
        logic [16:0] dx;
        logic [16:0] dy;
        logic [16:0] dz;
        logic [15:0] vx;
        logic [15:0] vy;
        logic [15:0] vz;
        logic [17:0] index;
        dx = {1'b0, beats[i][15:0]} - {1'b0, settings.origin_x};
        dy = {1'b0, beats[i][31:16]} - {1'b0, settings.origin_y};
        dz = {1'b0, beats[i][47:32]} - {1'b0, settings.origin_z};
        if (dx[16] || dy[16] || dz[16]) begin
          voxel_drops++;
          continue;
        end
        vx = dx[15:0] >> settings.shift;
        vy = dy[15:0] >> settings.shift;
        vz = dz[15:0] >> settings.shift;
        index = {vx[15:10], vy[15:10], vz[15:10]};
        if (!have_reference) begin
          have_reference = 1'b1;
          reference_index = index;
        end
        if (index != reference_index) begin
          voxel_drops++;
          continue;
        end
        kept++;
        if (kept <= TILE_POINT_LIMIT)
          keys.push_back(morton(vx[9:0], vy[9:0], vz[9:0]));
      end

      limit_drops = (kept > TILE_POINT_LIMIT) ? kept - TILE_POINT_LIMIT : 0;
      header = {3'b000, voxel_drops > 0, kept > TILE_POINT_LIMIT,
                11'((kept > TILE_POINT_LIMIT) ? TILE_POINT_LIMIT : kept), number};

      if (kept == 0) begin
        packet.push_back({4'd6, 4'b0011, 4'hF, 4'h0, header});
        return;
      end
      packet.push_back({4'd0, 4'b0010, 4'hF, 4'h0, header});

      keys.sort();
      foreach (keys[i])
        if (i == 0 || keys[i] != keys[i - 1])
          unique_keys.push_back(keys[i]);

      // Pre-order: each key opens the nodes below the first level where it leaves the previous key
      for (int i = 0; i < unique_keys.size(); i++) begin
        int first_level;
        first_level = 0;
        if (i > 0) begin
          first_level = 10;
          for (int level = 0; level < 10; level++)
            if (octant(unique_keys[i], level) != octant(unique_keys[i - 1], level)) begin
              first_level = level + 1;
              break;
            end
        end
        for (int level = first_level; level < 10; level++) begin
          logic [7:0] occupancy;
          occupancy = 8'h00;
          for (int j = i; j < unique_keys.size(); j++) begin
            if (prefix(unique_keys[j], level) != prefix(unique_keys[i], level))
              break;
            occupancy[octant(unique_keys[j], level)] = 1'b1;
          end
          bytes.push_back(occupancy);
        end
      end

      for (int b = 0; b < bytes.size(); b += 4) begin
        logic [31:0] word;
        logic [3:0] keep;
        word = 32'h0;
        keep = 4'h0;
        for (int lane = 0; lane < 4; lane++)
          if (b + lane < bytes.size()) begin
            word[8 * lane +: 8] = bytes[b + lane];
            keep[lane] = 1'b1;
          end
        packet.push_back({4'd0, 3'b000, b + 4 >= bytes.size(), keep, 4'h0, word});
      end
    endfunction
  endclass

  logic [47:0] reference_beats [$];
  int reference_voxel_drops = 0;
  int reference_limit_drops = 0;

  function automatic void reference_tile(input int first, input int length, input settings_t settings);
    Reference::tile(beat_store[first:first + length - 1], settings, reference_beats, reference_voxel_drops,
                    reference_limit_drops);
  endfunction

  function automatic bit same_beat(input logic [47:0] a, input logic [47:0] b);
    logic [31:0] lanes;
    if (a[47:36] != b[47:36])
      return 1'b0;
    lanes = a[41] ? 32'hFFFF_FFFF : {{8{a[39]}}, {8{a[38]}}, {8{a[37]}}, {8{a[36]}}};
    return ((a[31:0] ^ b[31:0]) & lanes) == 32'h0;
  endfunction

  function automatic bit same_packet(input int t, input int c, input int d);
    if (candidate_length[t][c] != candidate_length[t][d])
      return 1'b0;
    for (int i = 0; i < candidate_length[t][c]; i++)
      if (!same_beat(expect_store[candidate_first[t][c] + i], expect_store[candidate_first[t][d] + i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit candidates_distinct(input int t);
    for (int c = 0; c < tile_candidates[t]; c++)
      for (int d = c + 1; d < tile_candidates[t]; d++)
        if (same_packet(t, c, d))
          return 1'b0;
    return 1'b1;
  endfunction

  // TILE GENERATION

  // Point buffer and shapes
  class Shapes;
    static logic [47:0] points [$];

    static function automatic void add_point(input int x, input int y, input int z);
      points.push_back({16'(z), 16'(y), 16'(x)});
    endfunction

    // Voxel coordinate with a random offset below one voxel
    static function automatic int coordinate(input logic [15:0] origin, input int shift, input int index, input int voxel);
      int value;
      value = int'(origin) + ((index * 1024 + voxel) << shift) + int'($urandom_range((1 << shift) - 1));
      return (value > 65535) ? 65535 : value;
    endfunction

    static function automatic void add_box(input int count, input settings_t settings, input int base [3], input int span [3]);
      for (int i = 0; i < count; i++)
        add_point(coordinate(settings.origin_x, settings.shift, 0, base[0] + int'($urandom_range(span[0] - 1))),
                  coordinate(settings.origin_y, settings.shift, 0, base[1] + int'($urandom_range(span[1] - 1))),
                  coordinate(settings.origin_z, settings.shift, 0, base[2] + int'($urandom_range(span[2] - 1))));
    endfunction

    // Ground and wall along scan lines
    static function automatic void add_surface(input int count, input settings_t settings);
      int ground;
      int wall;
      ground = int'($urandom_range(200));
      wall = 300 + int'($urandom_range(600));
      for (int i = 0; i < count; i++) begin
        int along;
        int across;
        along = int'($urandom_range(1023));
        across = (i / 16) * 7 % 1024;
        if (i % 3 == 0)
          add_point(coordinate(settings.origin_x, settings.shift, 0, wall + int'($urandom_range(2))),
                    coordinate(settings.origin_y, settings.shift, 0, along),
                    coordinate(settings.origin_z, settings.shift, 0, across));
        else
          add_point(coordinate(settings.origin_x, settings.shift, 0, along),
                    coordinate(settings.origin_y, settings.shift, 0, across),
                    coordinate(settings.origin_z, settings.shift, 0, ground + int'($urandom_range(1))));
      end
    endfunction
  endclass

  int traffic_sets [$];

  // Beats after the first carry a wrong tile number, which the design must ignore.
  function automatic int build_tile(input bit first_tuser);
    int t;
    int first;
    logic [15:0] number;
    number = next_tile_number;
    next_tile_number++;
    first = beat_store.size();
    foreach (Shapes::points[i]) begin
      logic [15:0] field;
      field = (i == 0) ? number : 16'hB000 | 16'($urandom_range(16'h0FFF));
      beat_store.push_back({2'b00, (i == 0) ? first_tuser : 1'b0, i == Shapes::points.size() - 1, field, Shapes::points[i]});
    end
    t = new_tile(number, first, Shapes::points.size());
    Shapes::points.delete();
    foreach (traffic_sets[i]) begin
      reference_tile(first, tile_length[t], set_value[traffic_sets[i]]);
      add_candidate(t, traffic_sets[i], reference_beats, reference_voxel_drops, reference_limit_drops);
    end
    return t;
  endfunction

  // Random tile that tells the traffic sets apart
  function automatic int random_tile(input int smallest, input int largest);
    int t;
    int base [3];
    int span [3];
    settings_t settings;
    for (int attempt = 0; attempt < 20; attempt++) begin
      int count;
      count = smallest + int'($urandom_range(largest - smallest));
      settings = set_value[traffic_sets[$urandom_range(traffic_sets.size() - 1)]];
      for (int axis = 0; axis < 3; axis++) begin
        span[axis] = 16 << $urandom_range(6);
        base[axis] = int'($urandom_range(1024 - span[axis]));
      end
      if ($urandom_range(3) == 0)
        Shapes::add_surface(count, settings);
      else
        Shapes::add_box(count, settings, base, span);
      t = build_tile(1'b1);
      if (candidates_distinct(t))
        return t;
      tile_state[t] = DISCARDED;
      tile_lookup.delete(int'(tile_number[t]));
    end
    fail("bench: no random tile tells the setting sets apart");
    return t;
  endfunction

  // POINT STREAM DRIVER

  send_t send_queue [$];
  send_t input_current;
  bit input_holding = 1'b0;
  bit input_open = 1'b0;
  bit input_discarding = 1'b0;
  int input_open_tile = -1;
  int input_open_beats = 0;
  int input_gap_percent = 0;
  int input_gap_longest = 0;
  longint input_beats = 0;
  longint last_progress = 0;

  function automatic void queue_tile(input int t);
    send_t item;
    for (int i = 0; i < tile_length[t]; i++) begin
      item.beat = beat_store[tile_first[t] + i];
      item.tile = t;
      item.first = (i == 0);
      item.gap = 0;
      if (input_gap_percent > 0 && int'($urandom_range(99)) < input_gap_percent)
        item.gap = 1 + int'($urandom_range(input_gap_longest - 1));
      send_queue.push_back(item);
    end
  endfunction

  function automatic void input_accepted(input send_t item);
    logic tuser;
    logic tlast;
    int t;
    tuser = item.beat[65];
    tlast = item.beat[64];
    input_beats++;
    last_progress = cycle;
    if (input_discarding) begin
      if (!tuser) begin
        if (item.first)
          tile_state[item.tile] = DISCARDED;
        return;
      end
      input_discarding = 1'b0;
    end
    if (!input_open) begin
      t = item.tile;
      if (!item.first || t < 0) begin
        fail("bench: point stream out of step with its tiles");
        return;
      end
      tile_state[t] = DEALT;
      tile_start[t] = cycle;
      tile_stalls[t] = coder_stalls;
      tile_seq[t] = deal_count;
      deal_count++;
      tiles_in_flight++;
      input_open = 1'b1;
      input_open_tile = t;
      input_open_beats = 0;
    end
    input_open_beats++;
    if (tlast) begin
      input_open = 1'b0;
      input_open_tile = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (input_holding && s_pts_tready === 1'b1) begin
      input_accepted(input_current);
      input_holding = 1'b0;
    end
    if (!input_holding && send_queue.size() > 0) begin
      if (send_queue[0].gap > 0) begin
        send_queue[0].gap--;
      end
      else begin
        input_current = send_queue.pop_front();
        input_holding = 1'b1;
      end
    end
    s_pts_tvalid <= input_holding;
    if (input_holding) begin
      s_pts_tdata <= input_current.beat[63:0];
      s_pts_tuser <= input_current.beat[65];
      s_pts_tlast <= input_current.beat[64];
    end
    else begin
      s_pts_tdata <= {$urandom, $urandom};
      s_pts_tuser <= 1'($urandom);
      s_pts_tlast <= 1'($urandom);
    end
  end

  function automatic bit input_idle();
    return send_queue.size() == 0 && !input_holding;
  endfunction

  // OCCUPANCY STREAM

  int ready_mode = READY_ALWAYS;
  longint coder_stalls = 0;
  int ready_percent = 50;
  int ready_run = 0;
  bit ready_level = 1'b1;

  always @(posedge clk)
    if (m_occ_tready !== 1'b1)
      coder_stalls <= coder_stalls + 1;

  always @(posedge clk)
    case (ready_mode)
      READY_ALWAYS:
        m_occ_tready <= 1'b1;
      READY_STALL:
        m_occ_tready <= 1'b0;
      READY_RANDOM:
        m_occ_tready <= int'($urandom_range(99)) < ready_percent;
      default: begin
        if (ready_run == 0) begin
          ready_level = int'($urandom_range(99)) < ready_percent;
          ready_run = 1 + int'($urandom_range(ready_level ? 40 : 60));
        end
        ready_run--;
        m_occ_tready <= ready_level;
      end
    endcase

  bit out_open [7];
  int out_tile [7];
  int out_beat [7];
  int out_alive [7];
  bit out_reported [7];
  int out_last_seq [7];
  int core_resets = 0;

  initial
    for (int i = 0; i < 7; i++) begin
      out_open[i] = 1'b0;
      out_tile[i] = -1;
      out_beat[i] = 0;
      out_alive[i] = 0;
      out_reported[i] = 1'b0;
      out_last_seq[i] = -1;
    end

  function automatic string beat_text(input logic [47:0] beat);
    return $sformatf("class %0d tuser %b tlast %b tkeep %b tdata %h", beat[47:44], beat[41], beat[40], beat[39:36], beat[31:0]);
  endfunction

  function automatic void tile_finished(input int t, input int tid);
    int c;
    tile_state[t] = DONE;
    tile_end[t] = cycle;
    tile_stalls[t] = coder_stalls - tile_stalls[t];
    tile_tid[t] = tid;
    tiles_in_flight--;
    c = 0;
    while (c < tile_candidates[t] - 1 && !tile_match[t][c])
      c++;
    dealt_packets++;
    dealt_voxel_drops += candidate_voxel_drops[t][c];
    dealt_limit_drops += candidate_limit_drops[t][c];
    if (tid < 6) begin
      engine_tiles[tid]++;
      engine_last_tile[tid] = t;
    end
  endfunction

  function automatic void output_accepted(input int tid, input logic tuser, input logic tlast,
                                          input logic [3:0] tkeep, input logic [31:0] tdata);
    logic [47:0] seen;
    int t;
    last_progress = cycle;
    if (tid == 7) begin
      fail("beat on TID 7");
      return;
    end
    seen = {(tid == 6) ? 4'd6 : 4'd0, 2'b00, tuser, tlast, tkeep, 4'h0, tdata};

    if (tuser) begin
      if (out_open[tid])
        fail($sformatf("header of tile %h breaks into the open packet of tile %h on TID %0d",
                       tdata[15:0], tile_number[out_tile[tid]], tid));
      if (tkeep != 4'hF)
        fail($sformatf("header beat with tkeep %b", tkeep));
      out_open[tid] = 1'b1;
      out_tile[tid] = -1;
      out_beat[tid] = 0;
      out_alive[tid] = 0;
      out_reported[tid] = 1'b0;
      if (!tile_lookup.exists(int'(tdata[15:0]))) begin
        fail($sformatf("packet for tile %h, which was never dealt, on TID %0d", tdata[15:0], tid));
        out_reported[tid] = 1'b1;
      end
      else begin
        t = tile_lookup[int'(tdata[15:0])];
        out_tile[tid] = t;
        if (tile_state[t] != DEALT) begin
          fail($sformatf("packet for tile %h on TID %0d, which is %s", tile_number[t], tid,
                         (tile_state[t] == DONE) ? "already out" :
                         (tile_state[t] == QUEUED) ? "not yet dealt" : "dropped by a reset"));
          out_reported[tid] = 1'b1;
        end
        else if (tile_seq[t] <= out_last_seq[tid]) begin
          fail($sformatf("tile %h leaves TID %0d after a tile dealt later", tile_number[t], tid));
        end
        if (tile_seq[t] > out_last_seq[tid])
          out_last_seq[tid] = tile_seq[t];
        out_alive[tid] = (1 << tile_candidates[t]) - 1;
      end
    end
    else if (!out_open[tid]) begin
      fail($sformatf("payload beat on TID %0d outside a packet", tid));
      return;
    end

    if (tid == 6 && !(tuser && tlast))
      fail("TID 6 beat that is not a whole header-only packet");
    if (tid < 6 && tuser && tlast)
      fail($sformatf("header with tlast on engine TID %0d", tid));

    t = out_tile[tid];
    if (t >= 0) begin
      for (int c = 0; c < tile_candidates[t]; c++)
        if (out_alive[tid][c]) begin
          if (out_beat[tid] >= candidate_length[t][c] ||
              !same_beat(expect_store[candidate_first[t][c] + out_beat[tid]], seen))
            out_alive[tid][c] = 1'b0;
          else if (tlast && out_beat[tid] != candidate_length[t][c] - 1)
            out_alive[tid][c] = 1'b0;
        end
      if (out_alive[tid] == 0 && !out_reported[tid]) begin
        out_reported[tid] = 1'b1;
        if (out_beat[tid] < candidate_length[t][0])
          fail($sformatf("tile %h beat %0d on TID %0d: got %s, expected %s", tile_number[t], out_beat[tid], tid,
                         beat_text(seen), beat_text(expect_store[candidate_first[t][0] + out_beat[tid]])));
        else
          fail($sformatf("tile %h on TID %0d is longer than the %0d beats expected", tile_number[t], tid,
                         candidate_length[t][0]));
      end
    end
    out_beat[tid]++;

    if (tlast) begin
      out_open[tid] = 1'b0;
      if (t >= 0 && tile_state[t] == DEALT) begin
        tile_match[t] = out_alive[tid];
        tile_finished(t, tid);
      end
    end
  endfunction

  // Beat held while valid and not ready
  logic held_valid = 1'b0;
  logic [40:0] held_beat = '0;
  int held_resets = 0;

  always @(posedge clk) begin
    logic [40:0] beat;
    beat = {m_occ_tid, m_occ_tuser, m_occ_tlast, m_occ_tkeep, m_occ_tdata};
    if (checks_on) begin
      if (rst_n === 1'b0) begin
        if (s_pts_tready !== 1'b0)
          fail("s_pts_tready is not low during a core reset");
        if (m_occ_tvalid !== 1'b0)
          fail("m_occ_tvalid is not low during a core reset");
      end
      if (s_pts_tready !== 1'b0 && s_pts_tready !== 1'b1)
        fail("s_pts_tready is unknown");
      if (m_occ_tvalid !== 1'b0 && m_occ_tvalid !== 1'b1)
        fail("m_occ_tvalid is unknown");
      if (m_occ_tvalid === 1'b1 && $isunknown(beat))
        fail("valid occupancy beat with unknown bits");
      if (held_valid && held_resets == core_resets) begin
        if (m_occ_tvalid !== 1'b1)
          fail("m_occ_tvalid fell before the beat was accepted");
        else if (beat !== held_beat)
          fail($sformatf("occupancy beat changed while waiting: %h then %h", held_beat, beat));
      end
      if (m_occ_tvalid === 1'b1 && m_occ_tready === 1'b1)
        output_accepted(int'(m_occ_tid), m_occ_tuser, m_occ_tlast, m_occ_tkeep, m_occ_tdata);
    end
    held_valid = checks_on && m_occ_tvalid === 1'b1 && m_occ_tready !== 1'b1;
    held_beat = beat;
    held_resets = core_resets;
  end

  // REGISTER RING

  // Expected ring registers
  class RingModel;
    static logic [7:0] top_shadow [7];
    static logic [7:0] top_committed [7];
    static logic [7:0] top_status [6];
    static bit top_status_known;
    static logic engine_enable [6];
    static logic engine_committed [6];
    static logic [7:0] engine_status [6][2];
    static bit engine_status_known [6];

    static function automatic void reset();
      for (int i = 0; i < 7; i++) begin
        top_shadow[i] = 8'h00;
        top_committed[i] = 8'h00;
      end
      for (int i = 0; i < 6; i++)
        top_status[i] = 8'h00;
      top_status_known = 1'b1;
      for (int e = 0; e < 6; e++) begin
        engine_enable[e] = 1'b1;
        engine_committed[e] = 1'b1;
        engine_status[e][0] = 8'h00;
        engine_status[e][1] = 8'h00;
        engine_status_known[e] = 1'b1;
      end
    endfunction

    static function automatic settings_t shadow_settings();
      return {top_shadow[1], top_shadow[0], top_shadow[3], top_shadow[2], top_shadow[5], top_shadow[4], top_shadow[6][2:0]};
    endfunction

    // Read value, checked bits and write effect
    static function automatic void access(input int node, input logic [7:0] command, input logic [7:0] data,
                                          output logic [7:0] value, output logic [7:0] mask);
      logic [6:0] address;
      address = command[6:0];
      value = 8'h00;
      mask = 8'hFF;
      if (command[7]) begin
        value = data;
        if (node == 0) begin
          if (address < SHIFT)
            top_shadow[address] = data;
          else if (address == SHIFT)
            top_shadow[SHIFT] = {5'b00000, (data[2:0] == 3'd7) ? 3'd6 : data[2:0]};
          else if (address == COMMIT)
            for (int i = 0; i < 7; i++)
              top_committed[i] = top_shadow[i];
          else if (address == SNAPSHOT)
            top_status_known = 1'b0;
        end
        else begin
          if (address == ENABLE)
            engine_enable[node - 1] = data[0];
          else if (address == COMMIT)
            engine_committed[node - 1] = engine_enable[node - 1];
          else if (address == SNAPSHOT)
            engine_status_known[node - 1] = 1'b0;
        end
        return;
      end
      if (node == 0) begin
        if (address <= SHIFT)
          value = top_shadow[address];
        else if (address == COMMIT || address == SNAPSHOT)
          mask = 8'hFE;
        else if (address >= TILES && address < IDENTITY) begin
          value = top_status[address - TILES];
          mask = top_status_known ? 8'hFF : 8'h00;
        end
        else if (address == IDENTITY)
          value = TOP_IDENTITY;
        else if (address >= ACTIVE && address <= ACTIVE + SHIFT)
          value = top_committed[address - ACTIVE];
      end
      else begin
        if (address == ENABLE)
          value = {7'b0, engine_enable[node - 1]};
        else if (address == COMMIT || address == SNAPSHOT)
          mask = 8'hFE;
        else if (address == TILES || address == TILES + 1) begin
          value = engine_status[node - 1][address - TILES];
          mask = engine_status_known[node - 1] ? 8'hFF : 8'h00;
        end
        else if (address == LAST_CYCLES || address == LAST_CYCLES + 1)
          mask = 8'h00;
        else if (address == IDENTITY)
          value = ENGINE_IDENTITY;
        else if (address == ACTIVE)
          value = {7'b0, engine_committed[node - 1]};
      end
    endfunction
  endclass

  // Frames sent and returned
  class Ring;
    static ring_item_t queue [$];
    static int frames = 0;
    static logic [7:0] result [FRAME_LIMIT][3];
    static bit done [FRAME_LIMIT];
    static bit lost [FRAME_LIMIT];
    static longint sampled [FRAME_LIMIT];  // core cycle in which the data byte entered the ring
    static int idle_longest = 0;

    static function automatic void push(input logic valid, input logic [7:0] data, input logic [7:0] expect_data,
                                       input logic [7:0] expect_mask, input int frame, input int position, input bit check);
      ring_item_t item;
      item.valid = valid;
      item.data = data;
      item.expect_data = expect_data;
      item.expect_mask = expect_mask;
      item.frame = frame;
      item.position = position;
      item.check = check;
      item.reset = 1'b0;
      item.replay = -1;
      queue.push_back(item);
    endfunction

    // One frame and its idle gap
    static function automatic int post(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                                       input bit check = 1'b1);
      int frame;
      logic [7:0] hop_out;
      logic [7:0] value;
      logic [7:0] mask;
      frame = frames;
      frames = (frames + 1) % FRAME_LIMIT;
      done[frame] = 1'b0;
      lost[frame] = 1'b0;
      value = data;
      mask = 8'hFF;
      if (hop == 8'hFF || hop < RING_NODES) begin
        hop_out = 8'hFF;
        if (hop != 8'hFF && check)
          RingModel::access(int'(hop), command, data, value, mask);
      end
      else begin
        hop_out = hop - 8'(RING_NODES);
      end
      push(1'b1, hop, hop_out, 8'hFF, frame, 0, check);
      push(1'b1, command, command, 8'hFF, frame, 1, check);
      push(1'b1, data, value, mask, frame, 2, check);
      for (int i = 0; i <= int'($urandom_range(idle_longest)); i++)
        push(1'b0, 8'h00, 8'h00, 8'h00, -1, 0, check);
      return frame;
    endfunction
  endclass


  ring_item_t ring_driven;
  ring_item_t ring_sent [64];
  longint ring_reset_edge = -100;
  longint last_commit_cycle = -100000;  // core cycle in which the last COMMIT write entered the ring
  int watch_frame = -1;
  bit watch_hit = 1'b0;

  initial begin
    RingModel::reset();
    ring_driven.valid = 1'b0;
    ring_driven.data = 8'h00;
    ring_driven.expect_data = 8'h00;
    ring_driven.expect_mask = 8'h00;
    ring_driven.frame = -1;
    ring_driven.position = 0;
    ring_driven.check = 1'b0;
    ring_driven.reset = 1'b0;
    ring_driven.replay = -1;
    for (int i = 0; i < 64; i++)
      ring_sent[i] = ring_driven;
    for (int i = 0; i < FRAME_LIMIT; i++) begin
      Ring::done[i] = 1'b0;
      Ring::lost[i] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_item_t item;
    ring_cycle++;
    ring_sent[ring_cycle % 64] = ring_driven;
    if (ring_driven.frame >= 0 && ring_driven.position == 2)
      Ring::sampled[ring_driven.frame] = cycle;

    // A node leaves its reset a few edges after ring_rst_n rises, and ignores a whole frame that starts before then
    if (ring_driven.frame >= 0 && ring_driven.position == 0 && ring_cycle <= ring_reset_edge + 3)
      Ring::lost[ring_driven.frame] = 1'b1;
    if (ring_driven.frame >= 0 && ring_driven.position == 1 && ring_driven.data == {1'b1, COMMIT})
      last_commit_cycle = cycle;
    if (ring_driven.frame == watch_frame && ring_driven.position == 2)
      watch_hit = 1'b1;
    if (ring_driven.replay >= 0 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid is unknown in the ring case");
    else if (ring_driven.replay >= 0 && {ring_out_valid, ring_out_valid ? ring_out_data : 8'h00} != replay_expect[ring_driven.replay])
      fail($sformatf("ring case line %0d: ring_out %b %h, expected %b %h", ring_driven.replay + 1, ring_out_valid,
                     ring_out_data, replay_expect[ring_driven.replay][8], replay_expect[ring_driven.replay][7:0]));
    if (ring_rst_n !== 1'b1)
      ring_reset_edge = ring_cycle;

    if (checks_on && ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during a ring reset");
    if (checks_on && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid is unknown");

    // Seven edges through the ring
    item = ring_sent[(ring_cycle - RING_NODES) % 64];
    if (ring_cycle - RING_NODES <= ring_reset_edge + 3) begin
      if (item.frame >= 0) begin
        Ring::lost[item.frame] = 1'b1;
        if (ring_out_valid === 1'b1)
          Ring::result[item.frame][item.position] = ring_out_data;
        if (item.position == 2)
          Ring::done[item.frame] = 1'b1;
      end
    end
    else if (item.frame >= 0 && Ring::lost[item.frame]) begin
      Ring::result[item.frame][item.position] = ring_out_data;
      if (item.position == 2)
        Ring::done[item.frame] = 1'b1;
    end
    else if (checks_on && ring_cycle > RING_NODES) begin
      if (item.check && ring_out_valid !== item.valid)
        fail($sformatf("ring_out_valid is %b, %0d cycles after ring_in_valid %b", ring_out_valid, RING_NODES, item.valid));
      else if (item.check && item.valid && ((ring_out_data ^ item.expect_data) & item.expect_mask) != 8'h00)
        fail($sformatf("ring frame %0d byte %0d left as %h, expected %h (mask %h)", item.frame, item.position,
                       ring_out_data, item.expect_data, item.expect_mask));
      if (item.frame >= 0) begin
        Ring::result[item.frame][item.position] = ring_out_data;
        if (ring_out_valid !== 1'b1)
          Ring::lost[item.frame] = 1'b1;
        if (item.position == 2)
          Ring::done[item.frame] = 1'b1;
      end
    end

    if (Ring::queue.size() > 0) begin
      ring_driven = Ring::queue.pop_front();
    end
    else begin
      ring_driven.valid = 1'b0;
      ring_driven.data = 8'h00;
      ring_driven.frame = -1;
      ring_driven.check = 1'b1;
      ring_driven.reset = 1'b0;
      ring_driven.replay = -1;
    end
    if (ring_driven.reset != replay_in_reset) begin
      replay_in_reset = ring_driven.reset;
      fork
        ring_replay_reset(ring_driven.reset);
      join_none
    end
    ring_in_valid <= ring_driven.valid;
    ring_in_data <= ring_driven.valid ? ring_driven.data : 8'($urandom);
  end

  // The ring case asserts ring_rst_n for whole cycles, from just after the edge before them
  logic [8:0] replay_expect [$];
  bit replay_in_reset = 1'b0;

  task automatic ring_replay_reset(input bit assert_reset);
    #2.5;
    ring_rst_n = !assert_reset;
    if (assert_reset)
      ring_reset_asserted();
  endtask

  task automatic ring_wait(input int frame);
    for (int i = 0; i < 4000 && !Ring::done[frame]; i++)
      @(posedge ring_clk);
    if (!Ring::done[frame])
      fail($sformatf("ring frame %0d never left the ring", frame));
  endtask

  task automatic ring_flush();
    for (int i = 0; i < 20000 && Ring::queue.size() > 0; i++)
      @(posedge ring_clk);
    repeat (RING_NODES + 2)
      @(posedge ring_clk);
  endtask

  task automatic ring_read(input int node, input logic [6:0] address, output logic [7:0] data);
    int frame;
    frame = Ring::post(8'(node), {1'b0, address}, 8'($urandom));
    ring_wait(frame);
    data = Ring::result[frame][2];
  endtask

  // Busy poll, asking again for a frame lost to a ring reset
  task automatic ring_wait_idle(input int node, input logic [6:0] address);
    int frame;
    for (int i = 0; i < 100; i++) begin
      frame = Ring::post(8'(node), {1'b0, address}, 8'h00);
      ring_wait(frame);
      if (!Ring::lost[frame] && !Ring::result[frame][2][0])
        return;
    end
    fail($sformatf("node %0d address %h stays busy", node, address));
  endtask

  function automatic void post_shadow(input settings_t settings);
    logic [7:0] bytes [7];
    bytes[0] = settings.origin_x[7:0];
    bytes[1] = settings.origin_x[15:8];
    bytes[2] = settings.origin_y[7:0];
    bytes[3] = settings.origin_y[15:8];
    bytes[4] = settings.origin_z[7:0];
    bytes[5] = settings.origin_z[15:8];
    bytes[6] = {5'b00000, settings.shift};
    for (int i = 0; i < 7; i++)
      void'(Ring::post(8'h00, {1'b1, 7'(i)}, bytes[i]));
  endfunction

  task automatic commit_settings(input int set);
    post_shadow(set_value[set]);
    void'(Ring::post(8'h00, {1'b1, COMMIT}, 8'(set)));
    ring_flush();
    ring_wait_idle(0, COMMIT);
  endtask

  task automatic read_active_settings();
    for (int i = 0; i < 7; i++)
      void'(Ring::post(8'h00, {1'b0, ACTIVE + 7'(i)}, 8'h00));
    ring_flush();
  endtask

  // RESETS

  function automatic void core_reset_asserted();
    core_resets++;
    for (int t = 0; t < tile_count; t++)
      if (tile_state[t] == DEALT) begin
        tile_state[t] = CANCELLED;
        tiles_in_flight--;
      end
    for (int tid = 0; tid < 7; tid++)
      out_open[tid] = 1'b0;
    input_open = 1'b0;
    input_open_tile = -1;
    input_discarding = 1'b1;
  endfunction

  function automatic void ring_reset_asserted();
    RingModel::reset();
    foreach (Ring::queue[i])
      Ring::queue[i].check = 1'b0;
  endfunction

  logic ready_at_reset = 1'b0;
  logic valid_at_reset = 1'b0;

  // Resets are asserted now and held for their length in time, so the release keeps the assertion's phase
  task automatic core_reset_now(input int cycles = CORE_RESET_CYCLES);
    ready_at_reset = s_pts_tready;
    valid_at_reset = m_occ_tvalid;
    rst_n = 1'b0;
    core_reset_asserted();
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  // An assertion that falls on a ring_clk edge is moved 10 ps later, away from a race with the edge
  task automatic ring_reset_now(input int cycles = RING_RESET_CYCLES);
    real phase;
    phase = ($realtime - RING_START_NS) / RING_PERIOD_NS;
    phase = (phase - $floor(phase)) * RING_PERIOD_NS;
    if (phase < 0.005 || phase > RING_PERIOD_NS - 0.005)
      #0.01;
    ring_rst_n = 1'b0;
    ring_reset_asserted();
    #(RING_PERIOD_NS * cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_now();
    fork
      core_reset_now();
      ring_reset_now();
    join
  endtask

  // A fraction of a period after a rising edge; 0.98 lands 20 ps before the next edge
  task automatic core_reset(input real phase = 0.25, input int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(period_ns * phase);
    core_reset_now(cycles);
  endtask

  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_asserted();
    ring_reset_asserted();
    #1.0;
    checks_on = 1'b1;
    repeat (RING_RESET_CYCLES + 1)
      @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
  endtask

  // SETTINGS AFTER A CORE RESET

  // s_pts_tready must stay low for the first five edges after rst_n rises. Two of them
  // release the reset, two synchronize the settings request and one captures the word.
  // A release is timed against the 12 ring_clk cycles only with no ring reset under way
  // and no recent commit, because the bound otherwise runs from the end of that transfer.
  // The dealer's state may lag the settings by a few cycles.
  localparam int SETTINGS_EARLIEST_EDGES = 5;
  localparam int SETTINGS_LAG_CYCLES = 8;
  localparam int COMMIT_QUIET_CYCLES = 1000;

  bit release_open = 1'b0;
  bit release_timed = 1'b0;
  int release_edges = 0;
  real release_ns = 0.0;
  int settle_count = 0;
  int settle_shortest = 0;
  int settle_longest = 0;

  always @(posedge rst_n)
    release_ns = $realtime;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_open = 1'b1;
      release_edges = 0;
      release_timed = ring_rst_n === 1'b1;
    end
    else if (checks_on && release_open) begin
      release_edges++;
      if (ring_rst_n !== 1'b1 || cycle - last_commit_cycle < COMMIT_QUIET_CYCLES)
        release_timed = 1'b0;
      if (s_pts_tready === 1'b1) begin
        release_open = 1'b0;
        if (release_edges <= SETTINGS_EARLIEST_EDGES)
          fail($sformatf("s_pts_tready rose %0d cycles after a core reset, before the settings can have arrived",
                         release_edges - 1));
        else if (release_timed) begin
          if (settle_count == 0 || release_edges - 1 < settle_shortest)
            settle_shortest = release_edges - 1;
          if (release_edges - 1 > settle_longest)
            settle_longest = release_edges - 1;
          settle_count++;
        end
      end
      else if (release_timed && $realtime - release_ns > 12 * RING_PERIOD_NS + SETTINGS_LAG_CYCLES * period_ns) begin
        release_open = 1'b0;
        fail($sformatf("s_pts_tready is still low %0.1f ns after a core reset, past the 12 ring_clk cycles for the settings",
                       $realtime - release_ns));
      end
    end
  end

  // WAITING AND RULES

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_drained(input int limit = 400000);
    longint start;
    start = cycle;
    while (!(input_idle() && tiles_in_flight == 0)) begin
      @(posedge clk);
      if (cycle - last_progress > 60000 || cycle - start > limit) begin
        fail($sformatf("traffic stalled: %0d tiles in flight, %0d beats waiting", tiles_in_flight, send_queue.size()));
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_input_drained();
    while (!input_idle())
      @(posedge clk);
  endtask

  // Sets used in a range of deals
  function automatic void expect_sets(input int first, input int last, input int mask, input string label);
    for (int t = 0; t < tile_count; t++)
      if (tile_state[t] == DONE && tile_seq[t] >= first && tile_seq[t] < last)
        if ((matched_sets(t) & mask) == 0)
          fail($sformatf("%s: tile %h used set mask %h, expected within %h", label, tile_number[t], matched_sets(t), mask));
  endfunction

  // Old set, then new, never back
  function automatic void expect_switch(input int first, input int last, input int old_set, input int new_set, input string label);
    int switched;
    switched = -1;
    for (int seq = first; seq < last; seq++)
      for (int t = 0; t < tile_count; t++)
        if (tile_state[t] == DONE && tile_seq[t] == seq) begin
          if (matched_sets(t) == (1 << new_set) && switched < 0)
            switched = seq;
          if (matched_sets(t) == (1 << old_set) && switched >= 0)
            fail($sformatf("%s: tile %h went back to the old settings", label, tile_number[t]));
          if ((matched_sets(t) & ((1 << old_set) | (1 << new_set))) == 0)
            fail($sformatf("%s: tile %h used set mask %h", label, tile_number[t], matched_sets(t)));
        end
  endfunction

  function automatic void expect_all_finished();
    for (int t = 0; t < tile_count; t++)
      if (tile_state[t] == QUEUED || tile_state[t] == DEALT)
        fail($sformatf("tile %h never finished", tile_number[t]));
  endfunction

  function automatic int finished_on(input int tid, input int first_seq);
    int count;
    count = 0;
    for (int t = 0; t < tile_count; t++)
      if (tile_state[t] == DONE && tile_tid[t] == tid && tile_seq[t] >= first_seq)
        count++;
    return count;
  endfunction

  // CASE FILES

  logic [67:0] prelude [$];

  function automatic void queue_prelude();
    send_t item;
    foreach (prelude[i]) begin
      item.beat = prelude[i];
      item.tile = -1;
      item.first = 1'b0;
      item.gap = 0;
      send_queue.push_back(item);
    end
    prelude.delete();
  endfunction

  function automatic void queue_tiles(input int tiles [$]);
    foreach (tiles[i])
      queue_tile(tiles[i]);
  endfunction

  // Case counters
  function automatic void expect_case_counters(input string name, input int tiles, input int voxel_drops, input int limit_drops);
    logic [15:0] counters [3];
    string path;
    path = {case_root, "/", name, "/counters.hex"};
    if (!case_file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    $readmemh(path, counters);
    if (counters[0] != 16'(tiles) || counters[1] != 16'(voxel_drops) || counters[2] != 16'(limit_drops))
      fail($sformatf("%s gives %0d %0d %0d, the bench counted %0d %0d %0d", path, counters[0], counters[1], counters[2],
                     tiles, voxel_drops, limit_drops));
  endfunction

  function automatic void queue_ring_case(input string name);
    logic [11:0] lines [8192];
    logic [11:0] expected [8192];
    string directory;
    ring_item_t item;
    directory = {case_root, "/", name};
    if (!case_file_exists({directory, "/ring_in.hex"}) || !case_file_exists({directory, "/ring_expected.hex"})) begin
      fail($sformatf("case %s is incomplete", directory));
      return;
    end
    for (int i = 0; i < 8192; i++) begin
      lines[i] = 12'hFFF;
      expected[i] = 12'hFFF;
    end
    $readmemh({directory, "/ring_in.hex"}, lines);
    $readmemh({directory, "/ring_expected.hex"}, expected);
    replay_expect.delete();
    for (int i = 0; i < 8192 && lines[i][11:8] != 4'hF; i++) begin
      if (expected[i][11:8] == 4'hF) begin
        fail($sformatf("%s/ring_expected.hex is shorter than ring_in.hex", directory));
        return;
      end
      item.valid = lines[i][8];
      item.data = lines[i][7:0];
      item.expect_data = 8'h00;
      item.expect_mask = 8'h00;
      item.frame = -1;
      item.position = 0;
      item.check = 1'b0;
      item.reset = lines[i][9];
      item.replay = i;
      replay_expect.push_back({expected[i][8], expected[i][7:0]});
      Ring::queue.push_back(item);
    end
  endfunction

  // Whole case and its counters
  task automatic run_case(input string name);
    int tiles [$];
    int set_a;
    int set_b;
    int packets;
    int voxel_drops;
    int limit_drops;
    load_case(name, tiles, set_a, set_b);
    commit_settings(set_a);
    packets = dealt_packets;
    voxel_drops = dealt_voxel_drops;
    limit_drops = dealt_limit_drops;
    queue_tiles(tiles);
    wait_drained();
    expect_case_counters(name, dealt_packets - packets, dealt_voxel_drops - voxel_drops, dealt_limit_drops - limit_drops);
    $display("case %s: %0d tiles", name, tiles.size());
  endtask

  logic [67:0] input_image [IMAGE_DEPTH];
  logic [47:0] expect_image [IMAGE_DEPTH];
  logic [15:0] settings_image [4];

  function automatic bit case_file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int read_settings(input string path);
    if (!case_file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return default_set;
    end
    for (int i = 0; i < 4; i++)
      settings_image[i] = 16'hFFFF;
    $readmemh(path, settings_image);
    if (settings_image[3] > 16'd6)
      fail($sformatf("%s: shift %0d is out of range", path, settings_image[3]));
    return add_set(settings_image[0], settings_image[1], settings_image[2], int'(settings_image[3]));
  endfunction

  // Expected packets by tile number
  function automatic void read_expected(input string path, output int start [int], output int length [int]);
    int i;
    start.delete();
    length.delete();
    for (int j = 0; j < IMAGE_DEPTH; j++)
      expect_image[j] = {48{1'b1}};
    $readmemh(path, expect_image);
    i = 0;
    while (i < IMAGE_DEPTH && expect_image[i][47:44] != 4'hF) begin
      int number;
      int first;
      if (!expect_image[i][41] || expect_image[i][47:44] != 4'd0 && expect_image[i][47:44] != 4'd6) begin
        fail($sformatf("%s line %0d: packet does not start with a header beat", path, i + 1));
        return;
      end
      number = int'(expect_image[i][15:0]);
      first = i;
      while (i < IMAGE_DEPTH && expect_image[i][47:44] != 4'hF && !expect_image[i][40])
        i++;
      if (i == IMAGE_DEPTH || expect_image[i][47:44] == 4'hF) begin
        fail($sformatf("%s: last packet has no tlast", path));
        return;
      end
      i++;
      if (start.exists(number))
        fail($sformatf("%s: tile %h appears twice", path, number));
      start[number] = first;
      length[number] = i - first;
    end
    if (i == IMAGE_DEPTH)
      fail($sformatf("%s: no end marker", path));
  endfunction

  // Case tiles in input order
  function automatic void load_case(input string name, output int tiles [$], output int set_a, output int set_b,
                                    input bit after_reset = 1'b0);
    string directory;
    int start_a [int];
    int length_a [int];
    int start_b [int];
    int length_b [int];
    bit have_b;
    int i;

    tiles.delete();
    directory = {case_root, "/", name};
    set_a = read_settings({directory, "/settings.hex"});
    have_b = case_file_exists({directory, "/settings_b.hex"});
    set_b = have_b ? read_settings({directory, "/settings_b.hex"}) : -1;
    if (!case_file_exists({directory, "/input.hex"}) || !case_file_exists({directory, "/expected.hex"})) begin
      fail($sformatf("case %s is incomplete", directory));
      return;
    end

    read_expected({directory, "/expected.hex"}, start_a, length_a);

    for (int j = 0; j < IMAGE_DEPTH; j++)
      input_image[j] = {68{1'b1}};
    $readmemh({directory, "/input.hex"}, input_image);

    // Discarded after a core reset
    i = 0;
    prelude.delete();
    while (after_reset && i < IMAGE_DEPTH && input_image[i][67:64] != 4'hF && !input_image[i][65]) begin
      prelude.push_back(input_image[i]);
      i++;
    end
    while (i < IMAGE_DEPTH && input_image[i][67:64] != 4'hF) begin
      int first;
      int t;
      first = beat_store.size();
      do begin
        beat_store.push_back(input_image[i]);
        i++;
      end while (i < IMAGE_DEPTH && input_image[i - 1][67:64] != 4'hF && !input_image[i - 1][64] && input_image[i][67:64] != 4'hF);
      if (!beat_store[beat_store.size() - 1][64])
        fail($sformatf("%s/input.hex: last packet has no tlast", directory));
      t = new_tile(beat_store[first][63:48], first, beat_store.size() - first);
      tiles.push_back(t);
    end
    if (i == IMAGE_DEPTH)
      fail($sformatf("%s/input.hex: no end marker", directory));

    foreach (tiles[k]) begin
      int t;
      int number;
      logic [47:0] beats [$];
      t = tiles[k];
      number = int'(tile_number[t]);
      if (!start_a.exists(number)) begin
        fail($sformatf("%s/expected.hex has no packet for tile %h", directory, number));
        continue;
      end
      beats.delete();
      for (int j = 0; j < length_a[number]; j++)
        beats.push_back(expect_image[start_a[number] + j]);
      reference_tile(tile_first[t], tile_length[t], set_value[set_a]);
      add_candidate(t, set_a, beats, reference_voxel_drops, reference_limit_drops);
      check_reference(t, 0, directory, "expected.hex");
    end
    if (start_a.size() != tiles.size())
      fail($sformatf("%s/expected.hex holds %0d packets for %0d tiles", directory, start_a.size(), tiles.size()));

    if (have_b) begin
      read_expected({directory, "/expected_b.hex"}, start_b, length_b);
      foreach (tiles[k]) begin
        int t;
        int number;
        logic [47:0] beats [$];
        t = tiles[k];
        number = int'(tile_number[t]);
        if (!start_b.exists(number)) begin
          fail($sformatf("%s/expected_b.hex has no packet for tile %h", directory, number));
          continue;
        end
        beats.delete();
        for (int j = 0; j < length_b[number]; j++)
          beats.push_back(expect_image[start_b[number] + j]);
        reference_tile(tile_first[t], tile_length[t], set_value[set_b]);
        add_candidate(t, set_b, beats, reference_voxel_drops, reference_limit_drops);
        check_reference(t, 1, directory, "expected_b.hex");
      end
    end
  endfunction

  // Reference against the case file
  function automatic void check_reference(input int t, input int c, input string directory, input string file);
    if (reference_beats.size() != candidate_length[t][c]) begin
      fail($sformatf("%s/%s: tile %h has %0d beats, the bench reference %0d", directory, file, tile_number[t],
                     candidate_length[t][c], reference_beats.size()));
      return;
    end
    foreach (reference_beats[i])
      if (!same_beat(reference_beats[i], expect_store[candidate_first[t][c] + i])) begin
        fail($sformatf("%s/%s: tile %h beat %0d is %s, the bench reference gives %s", directory, file, tile_number[t], i,
                       beat_text(expect_store[candidate_first[t][c] + i]), beat_text(reference_beats[i])));
        return;
      end
  endfunction

  // TESTS

  // Two tiles for each engine with the coder always ready, so that every engine's last tile has a tight LAST_CYCLES
  task automatic closing_tiles();
    ready_mode = READY_ALWAYS;
    input_gap_percent = 0;
    wait_drained();
    for (int i = 0; i < 12; i++)
      queue_tile(random_tile(20, 120));
    wait_drained();
  endtask

  // The engine counts within tile_cycles, less the input and output pipelines, which hold a tile a few tens
  // of cycles while the coder is ready; a stalled coder lets the engine finish long before its last beat leaves.
  function automatic void cycle_bounds(input int t, output int lowest, output int highest);
    highest = int'(tile_end[t] - tile_start[t]);
    lowest = (tile_stalls[t] == 0) ? highest - 100 : 0;
    if (lowest < kept_points(t, 0))
      lowest = kept_points(t, 0);
    if (highest > 65535)
      highest = 65535;
    if (lowest > 65535)
      lowest = 65535;
  endfunction

  task automatic check_snapshot();
    logic [7:0] value;
    logic [15:0] last_cycles;

    // With no transfer under way every node reads idle
    for (int node = 0; node < RING_NODES; node++) begin
      ring_wait_idle(node, COMMIT);
      ring_wait_idle(node, SNAPSHOT);
    end

    void'(Ring::post(8'h00, {1'b1, SNAPSHOT}, 8'h00));
    ring_flush();
    ring_wait_idle(0, SNAPSHOT);
    RingModel::top_status[0] = 8'(dealt_packets);
    RingModel::top_status[1] = 8'(dealt_packets >> 8);
    RingModel::top_status[2] = 8'(dealt_voxel_drops);
    RingModel::top_status[3] = 8'(dealt_voxel_drops >> 8);
    RingModel::top_status[4] = 8'(dealt_limit_drops);
    RingModel::top_status[5] = 8'(dealt_limit_drops >> 8);
    RingModel::top_status_known = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(Ring::post(8'h00, {1'b0, TILES + 7'(i)}, 8'h00));
    ring_flush();

    for (int e = 0; e < 6; e++) begin
      void'(Ring::post(8'(e + 1), {1'b1, SNAPSHOT}, 8'h00));
      ring_flush();
      ring_wait_idle(e + 1, SNAPSHOT);
      RingModel::engine_status[e][0] = 8'(engine_tiles[e]);
      RingModel::engine_status[e][1] = 8'(engine_tiles[e] >> 8);
      RingModel::engine_status_known[e] = 1'b1;
      ring_read(e + 1, TILES, value);
      ring_read(e + 1, TILES + 1, value);
      ring_read(e + 1, LAST_CYCLES, value);
      last_cycles[7:0] = value;
      ring_read(e + 1, LAST_CYCLES + 1, value);
      last_cycles[15:8] = value;
      if (engine_last_tile[e] < 0) begin
        if (last_cycles != 16'h0)
          fail($sformatf("engine %0d LAST_CYCLES is %0d without a tile", e, last_cycles));
      end
      else begin
        int t;
        int lowest;
        int highest;
        t = engine_last_tile[e];
        cycle_bounds(t, lowest, highest);
        if (int'(last_cycles) < lowest || int'(last_cycles) > highest)
          fail($sformatf("engine %0d LAST_CYCLES is %0d, outside %0d to %0d for its last tile %h", e, last_cycles,
                         lowest, highest, tile_number[t]));
      end
    end
    $display("snapshot: %0d packets, %0d voxelizer drops, %0d limit drops", dealt_packets, dealt_voxel_drops, dealt_limit_drops);
  endtask

  // WORKLOAD

  task automatic run_workload();
    int tiles [$];
    int set_a;
    int set_b;
    int largest;
    int full;
    load_case("workload", tiles, set_a, set_b);
    commit_settings(set_a);
    read_active_settings();
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    foreach (tiles[i])
      queue_tile(tiles[i]);
    wait_drained();

    // Every engine is free for the first six tiles, so they go round-robin from engine 0.
    for (int i = 0; i < 6 && i < tiles.size(); i++)
      if (tile_state[tiles[i]] == DONE && tile_tid[tiles[i]] != i)
        fail($sformatf("tile %0d of the workload went to TID %0d", i, tile_tid[tiles[i]]));

    largest = 0;
    full = 0;
    foreach (tiles[i]) begin
      int t;
      t = tiles[i];
      if (tile_state[t] == DONE && kept_points(t, 0) == TILE_POINT_LIMIT) begin
        full++;
        if (tile_end[t] - tile_start[t] > largest)
          largest = int'(tile_end[t] - tile_start[t]);
      end
    end
    if (full == 0)
      fail("the workload holds no 1,024-point tile");
    $display("workload: %0d tiles, %0d of 1,024 points, largest %0d cycles", tiles.size(), full, largest);
    if (largest > TILE_CYCLE_BUDGET)
      fail($sformatf("tile_cycles %0d is over %0d", largest, TILE_CYCLE_BUDGET));
    check_snapshot();
    expect_case_counters("workload", dealt_packets, dealt_voxel_drops, dealt_limit_drops);
    $display("FIGURE tile_cycles %0d", largest);
  endtask

  // CORNERS

  task automatic corner_tiles(input int set);
    settings_t s;
    int t;
    int base [3];
    int span [3];
    s = set_value[set];

    // Single points
    Shapes::add_box(1, s, '{100, 200, 300}, '{1, 1, 1});
    queue_tile(build_tile(1'b1));
    Shapes::add_box(1, s, '{1023, 1023, 1023}, '{1, 1, 1});
    queue_tile(build_tile(1'b1));

    // 1,024 and 1,025 kept, and 1,060 behind 40 dropped
    Shapes::add_box(1024, s, '{0, 0, 0}, '{1024, 1024, 1024});
    queue_tile(build_tile(1'b1));
    Shapes::add_box(1025, s, '{0, 0, 0}, '{1024, 1024, 1024});
    queue_tile(build_tile(1'b1));
    Shapes::add_box(600, s, '{0, 0, 0}, '{1024, 1024, 1024});
    for (int i = 0; i < 40; i++)
      Shapes::add_point(int'(s.origin_x) - 1 - int'($urandom_range(int'(s.origin_x) - 1)), int'(s.origin_y), int'(s.origin_z));
    Shapes::add_box(460, s, '{0, 0, 0}, '{1024, 1024, 1024});
    queue_tile(build_tile(1'b1));

    // Identical points
    Shapes::add_box(1, s, '{517, 3, 801}, '{1, 1, 1});
    for (int i = 0; i < 63; i++)
      Shapes::points.push_back(Shapes::points[0]);
    queue_tile(build_tile(1'b1));
    Shapes::add_box(1, s, '{10, 20, 30}, '{1, 1, 1});
    Shapes::add_box(1, s, '{10, 20, 31}, '{1, 1, 1});
    for (int i = 0; i < 40; i++)
      Shapes::points.push_back(Shapes::points[i % 2]);
    queue_tile(build_tile(1'b1));

    // One octant
    Shapes::add_box(300, s, '{512, 0, 512}, '{512, 512, 512});
    queue_tile(build_tile(1'b1));
    Shapes::add_box(50, s, '{600, 600, 600}, '{2, 2, 2});
    queue_tile(build_tile(1'b1));

    // All dropped
    for (int i = 0; i < 20; i++)
      Shapes::add_point(int'(s.origin_x) + int'($urandom_range(999)), int'(s.origin_y) - 1, int'(s.origin_z) + 5);
    queue_tile(build_tile(1'b1));
    Shapes::add_point(int'(s.origin_x), int'(s.origin_y), int'(s.origin_z) - 1);
    queue_tile(build_tile(1'b1));

    // First point below the origin
    Shapes::add_point(int'(s.origin_x) - 1, int'(s.origin_y) + 7, int'(s.origin_z) + 9);
    Shapes::add_box(200, s, '{0, 0, 0}, '{1024, 1024, 1024});
    queue_tile(build_tile(1'b1));

    // Reference in tile index (1, 2, 1)
    Shapes::add_point(Shapes::coordinate(s.origin_x, s.shift, 1, 5), Shapes::coordinate(s.origin_y, s.shift, 2, 6), Shapes::coordinate(s.origin_z, s.shift, 1, 7));
    Shapes::add_box(100, s, '{0, 0, 0}, '{1024, 1024, 1024});
    for (int i = 0; i < 30; i++)
      Shapes::add_point(Shapes::coordinate(s.origin_x, s.shift, 1, int'($urandom_range(1023))),
                Shapes::coordinate(s.origin_y, s.shift, 2, int'($urandom_range(1023))),
                Shapes::coordinate(s.origin_z, s.shift, 1, int'($urandom_range(1023))));
    queue_tile(build_tile(1'b1));

    // First beat without tuser
    Shapes::add_box(30, s, '{0, 0, 0}, '{64, 64, 64});
    queue_tile(build_tile(1'b0));

    // 3,000 kept points
    Shapes::add_surface(3000, s);
    queue_tile(build_tile(1'b1));

    // Small random tiles
    for (int i = 0; i < 10; i++)
      queue_tile(random_tile(1, 60));
  endtask

  task automatic run_corners();
    int set;
    ready_mode = READY_ALWAYS;

    set = add_set(16'd1000, 16'd2000, 16'd3000, 2);
    traffic_sets = '{set};
    commit_settings(set);
    corner_tiles(set);
    wait_drained();

    // Largest shift
    set = add_set(16'h0000, 16'h0000, 16'h0000, 6);
    traffic_sets = '{set};
    commit_settings(set);
    Shapes::add_point(65535, 65535, 65535);
    queue_tile(build_tile(1'b1));
    Shapes::add_point(0, 0, 0);
    Shapes::add_point(65535, 0, 65535);
    queue_tile(build_tile(1'b1));
    for (int i = 0; i < 300; i++)
      Shapes::add_point(int'($urandom_range(65535)), int'($urandom_range(65535)), int'($urandom_range(65535)));
    queue_tile(build_tile(1'b1));

    // No shift, high origin
    wait_drained();
    set = add_set(16'hFC00, 16'h0000, 16'h8000, 0);
    traffic_sets = '{set};
    commit_settings(set);
    corner_tiles(set);
    wait_drained();

    run_case("corners");
    run_case("conflict");
    check_snapshot();
  endtask

  // BACKPRESSURE

  task automatic run_backpressure();
    int set;
    set = add_set(16'h0400, 16'h0800, 16'h0100, 1);
    input_gap_percent = 30;
    input_gap_longest = 6;
    ready_mode = READY_BURSTS;
    ready_percent = 50;
    run_case("random");
    traffic_sets = '{set};
    commit_settings(set);
    for (int i = 0; i < 80; i++) begin
      int kind;
      kind = int'($urandom_range(19));
      if (i == 40) begin
        wait_input_drained();
        ready_mode = READY_RANDOM;
      end
      if (kind == 0) begin
        for (int j = 0; j < 5; j++)
          Shapes::add_point(16'h0100, 16'h0900 + j, 16'h0200);
        queue_tile(build_tile(1'b1));
      end
      else if (kind == 1)
        queue_tile(random_tile(300, 700));
      else
        queue_tile(random_tile(1, 120));
    end
    Shapes::add_box(1030, set_value[set], '{0, 0, 0}, '{1024, 1024, 1024});
    queue_tile(build_tile(1'b1));
    wait_drained();
    closing_tiles();
    check_snapshot();
  endtask

  // RING

  task automatic run_ring();
    logic [7:0] value;
    int set_a;
    int set_b;
    int commit_start;
    int commit_end;
    int mark;
    int frame;
    int tiles [$];
    logic [6:0] engine_map [9] = '{7'h00, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0F, 7'h10};
    logic [7:0] shift_values [5] = '{8'h07, 8'h06, 8'hFE, 8'hF9, 8'h00};
    logic [7:0] far_hops [7] = '{8'h07, 8'h08, 8'h09, 8'h20, 8'h80, 8'hFE, 8'hFF};

    // Ring case from power-up
    queue_ring_case("ring");
    ring_flush();
    ring_wait_idle(0, COMMIT);
    ring_wait_idle(4, COMMIT);

    // Reset values
    for (int address = 0; address < 128; address++)
      void'(Ring::post(8'h00, {1'b0, 7'(address)}, 8'($urandom)));
    for (int address = 0; address < 128; address++) begin
      void'(Ring::post(8'h01, {1'b0, 7'(address)}, 8'($urandom)));
      void'(Ring::post(8'h06, {1'b0, 7'(address)}, 8'($urandom)));
    end
    for (int node = 2; node <= 5; node++)
      foreach (engine_map[i])
        void'(Ring::post(8'(node), {1'b0, engine_map[i]}, 8'h00));
    ring_flush();

    // Writes and read-back
    Ring::idle_longest = 3;
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 7; address++)
        void'(Ring::post(8'h00, {1'b1, 7'(address)}, round ? 8'hA5 ^ 8'(address * 17) : 8'h5A + 8'(address)));
      for (int address = 0; address < 7; address++)
        void'(Ring::post(8'h00, {1'b0, 7'(address)}, 8'h00));
    end
    foreach (shift_values[i]) begin
      void'(Ring::post(8'h00, {1'b1, SHIFT}, shift_values[i]));
      void'(Ring::post(8'h00, {1'b0, SHIFT}, 8'h00));
    end
    for (int address = 9; address < 128; address++)
      if (address != COMMIT && address != SNAPSHOT) begin
        void'(Ring::post(8'h00, {1'b1, 7'(address)}, 8'hC3));
        void'(Ring::post(8'h00, {1'b0, 7'(address)}, 8'h00));
      end
    void'(Ring::post(8'h00, {1'b1, COMMIT}, 8'h00));
    for (int address = 0; address < 7; address++)
      void'(Ring::post(8'h00, {1'b0, ACTIVE + 7'(address)}, 8'h00));
    for (int node = 1; node <= 6; node++) begin
      void'(Ring::post(8'(node), {1'b1, ENABLE}, 8'hFE));
      void'(Ring::post(8'(node), {1'b0, ENABLE}, 8'h00));
      void'(Ring::post(8'(node), {1'b0, ACTIVE}, 8'h00));
      void'(Ring::post(8'(node), {1'b1, ENABLE}, 8'h01));
      for (int address = 1; address < 128; address++)
        if (address != COMMIT && address != SNAPSHOT && (node == 1 || node == 6 || address < 32)) begin
          void'(Ring::post(8'(node), {1'b1, 7'(address)}, 8'h3C));
          void'(Ring::post(8'(node), {1'b0, 7'(address)}, 8'h00));
        end
      void'(Ring::post(8'(node), {1'b0, ENABLE}, 8'h00));
    end
    ring_flush();
    ring_wait_idle(0, COMMIT);

    // Hop counts past the last node
    foreach (far_hops[i])
      void'(Ring::post(far_hops[i], {1'b1, ORIGIN_X}, 8'h77));
    void'(Ring::post(8'h00, {1'b0, ORIGIN_X}, 8'h00));
    for (int node = 0; node < 7; node++)
      void'(Ring::post(8'(node), {1'b0, IDENTITY}, 8'h00));
    ring_flush();

    // Two frames without an idle cycle
    Ring::idle_longest = 0;
    frame = Ring::post(8'h00, {1'b1, ORIGIN_X}, 8'h12);
    void'(Ring::queue.pop_back());
    Ring::push(1'b1, 8'h00, 8'h00, 8'hFF, -1, 0, 1'b1);
    Ring::push(1'b1, {1'b1, 7'h02}, {1'b1, 7'h02}, 8'hFF, -1, 1, 1'b1);
    Ring::push(1'b1, 8'h34, 8'h34, 8'hFF, -1, 2, 1'b1);
    Ring::push(1'b0, 8'h00, 8'h00, 8'h00, -1, 0, 1'b1);
    void'(Ring::post(8'h00, {1'b0, ORIGIN_X}, 8'h00));
    void'(Ring::post(8'h00, {1'b0, 7'h02}, 8'h00));
    ring_flush();

    // Commit in mid-traffic
    set_a = add_set(16'h0200, 16'h0300, 16'h0100, 2);
    set_b = add_set(16'h0280, 16'h0340, 16'h0100, 3);
    traffic_sets = '{set_a, set_b};
    commit_settings(set_a);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int i = 0; i < 40; i++)
      queue_tile(random_tile(10, 200));
    while (deal_count < 8)
      @(posedge clk);
    post_shadow(set_value[set_b]);
    while (Ring::queue.size() > 0) begin
      @(posedge ring_clk);
      repeat ($urandom_range(8))
        @(posedge ring_clk);
    end
    ring_flush();
    commit_start = deal_count;
    void'(Ring::post(8'h00, {1'b1, COMMIT}, 8'h00));
    ring_flush();
    ring_wait_idle(0, COMMIT);
    commit_end = deal_count;
    for (int i = 0; i < 10; i++)
      queue_tile(random_tile(10, 200));
    wait_drained();
    if (commit_end >= deal_count)
      fail("no tile was dealt after the commit arrived");
    expect_sets(0, commit_start, 1 << set_a, "before the commit");
    expect_switch(commit_start, commit_end, set_a, set_b, "during the commit");
    expect_sets(commit_end, deal_count, 1 << set_b, "after the commit");
    $display("commit in traffic: tiles %0d to %0d straddle it", commit_start, commit_end);

    // Snapshot
    closing_tiles();
    check_snapshot();

    // Engine disabled
    traffic_sets = '{set_b};
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 30; i++)
      queue_tile(random_tile(100, 300));
    while (deal_count < commit_end + 14)
      @(posedge clk);
    void'(Ring::post(8'h03, {1'b1, ENABLE}, 8'h00));
    void'(Ring::post(8'h03, {1'b1, COMMIT}, 8'h00));
    ring_flush();
    ring_wait_idle(3, COMMIT);
    mark = deal_count;
    void'(Ring::post(8'h03, {1'b0, ACTIVE}, 8'h00));
    wait_drained();
    if (finished_on(2, mark) != 0)
      fail($sformatf("disabled engine 2 got %0d tiles", finished_on(2, mark)));
    for (int e = 0; e < 6; e++)
      if (e != 2 && finished_on(e, mark) == 0)
        fail($sformatf("engine %0d got no tile while engine 2 was disabled", e));
    void'(Ring::post(8'h03, {1'b1, ENABLE}, 8'h01));
    void'(Ring::post(8'h03, {1'b1, COMMIT}, 8'h00));
    ring_flush();
    ring_wait_idle(3, COMMIT);
    mark = deal_count;
    for (int i = 0; i < 18; i++)
      queue_tile(random_tile(100, 300));
    wait_drained();
    if (finished_on(2, mark) == 0)
      fail("engine 2 got no tile after it was enabled again");

    // Settings case, second set committed in flow
    begin
      load_case("settings", tiles, set_a, set_b);
      commit_settings(set_a);
      mark = deal_count;
      foreach (tiles[i])
        queue_tile(tiles[i]);
      while (deal_count < mark + tiles.size() / 3)
        @(posedge clk);
      post_shadow(set_value[set_b]);
      ring_flush();
      commit_start = deal_count;
      void'(Ring::post(8'h00, {1'b1, COMMIT}, 8'h00));
      ring_flush();
      ring_wait_idle(0, COMMIT);
      commit_end = deal_count;
      wait_drained();
      expect_sets(mark, commit_start, 1 << set_a, "commit case before its commit");
      expect_switch(commit_start, commit_end, set_a, set_b, "commit case");
      expect_sets(commit_end, deal_count, 1 << set_b, "commit case after its commit");
    end
  endtask

  // CORE RESET

  task automatic wait_input_mid_packet(input int done, input int left);
    for (int i = 0; i < 200000; i++) begin
      @(posedge clk);
      if (input_open && input_open_beats >= done && tile_length[input_open_tile] - input_open_beats >= left)
        return;
    end
    fail("no input packet was in mid-flow");
  endtask

  task automatic wait_output_mid_packet();
    for (int i = 0; i < 200000; i++) begin
      @(posedge clk);
      for (int tid = 0; tid < 6; tid++)
        if (out_open[tid] && out_beat[tid] >= 2)
          return;
    end
    fail("no output packet was in mid-flow");
  endtask

  task automatic run_core_reset();
    int tiles [$];
    int set_a;
    int set_b;
    int mark;
    int frame;
    int t;
    // Random and resync cases
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    load_case("random", tiles, set_a, set_b);
    queue_tiles(tiles);
    wait_input_mid_packet(2, 4);
    core_reset();
    wait_drained();
    core_reset();
    load_case("resync", tiles, set_a, set_b, 1'b1);
    queue_prelude();
    queue_tiles(tiles);
    wait_drained();
    expect_sets(0, deal_count, 1 << default_set, "random and resync cases");

    set_a = add_set(16'h0100, 16'h0200, 16'h0300, 1);
    set_b = add_set(16'h0180, 16'h0200, 16'h0240, 2);
    traffic_sets = '{set_a, set_b, default_set};
    commit_settings(set_a);
    mark = deal_count;

    // Shadow write never committed
    post_shadow(set_value[set_b]);
    ring_flush();

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 30; i++)
      queue_tile(random_tile(20, 300));

    // Input side in mid-packet
    wait_input_mid_packet(3, 6);
    core_reset();
    frame = Ring::post(8'h00, {1'b0, ACTIVE}, 8'h00);

    // Output side, 20 ps before a transfer
    wait_output_mid_packet();
    for (int i = 0; i < 100000; i++) begin
      @(posedge clk);
      #(period_ns * 0.98);
      if (m_occ_tvalid === 1'b1 && m_occ_tready === 1'b1 && !m_occ_tuser && m_occ_tid < 3'd6 && out_open[m_occ_tid]) begin
        core_reset_now();
        break;
      end
    end
    $display("core reset on an open output packet, m_occ_tvalid %b just before it", valid_at_reset);

    // Input side, 20 ps before a transfer
    for (int i = 0; i < 100000; i++) begin
      @(posedge clk);
      #(period_ns * 0.98);
      if (s_pts_tready === 1'b1 && s_pts_tvalid === 1'b1 && input_open) begin
        core_reset_now();
        break;
      end
    end
    $display("core reset with a beat on offer, s_pts_tready %b just before it", ready_at_reset);

    // Between packets
    for (int i = 0; i < 200000; i++) begin
      @(posedge clk);
      if (!input_open && input_holding && input_current.first && input_current.beat[65])
        break;
    end
    core_reset();

    // Packet without tuser after a reset
    wait_input_drained();
    core_reset();
    Shapes::add_box(40, set_value[set_a], '{0, 0, 0}, '{200, 200, 200});
    t = build_tile(1'b0);
    queue_tile(t);
    for (int i = 0; i < 6; i++)
      queue_tile(random_tile(20, 300));
    wait_drained();
    if (tile_state[t] != DISCARDED)
      fail("a packet without tuser right after a core reset was not discarded by the bench model");
    expect_sets(mark, deal_count, 1 << set_a, "core resets with only set A committed");

    // Commit kept across core resets
    commit_settings(set_b);
    mark = deal_count;
    for (int i = 0; i < 16; i++)
      queue_tile(random_tile(20, 300));
    while (deal_count < mark + 4)
      @(posedge clk);
    core_reset();
    while (deal_count < mark + 9)
      @(posedge clk);
    core_reset(0.5, 40);
    wait_drained();
    expect_sets(mark, deal_count, 1 << set_b, "core resets after set B was committed");

    if (settle_count == 0)
      fail("no core reset was timed against the settings bound");
    $display("s_pts_tready rose %0d to %0d cycles after %0d timed core resets", settle_shortest, settle_longest, settle_count);
  endtask

  // RING RESET

  function automatic int finished_between(input int tid, input int first, input int last);
    int count;
    count = 0;
    for (int t = 0; t < tile_count; t++)
      if (tile_state[t] == DONE && tile_tid[t] == tid && tile_seq[t] >= first && tile_seq[t] < last)
        count++;
    return count;
  endfunction

  function automatic void post_mapped_reads();
    logic [6:0] engine_map [9] = '{7'h00, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0F, 7'h10};
    for (int address = 0; address < 23; address++)
      void'(Ring::post(8'h00, {1'b0, 7'(address)}, 8'h00));
    for (int node = 1; node <= 6; node++)
      foreach (engine_map[i])
        void'(Ring::post(8'(node), {1'b0, engine_map[i]}, 8'h00));
  endfunction

  task automatic run_ring_reset();
    int set_a;
    int first;
    int mark;
    int settled;
    int frame;
    logic [7:0] value;
    logic [7:0] run [18] = '{8'h00, 8'h82, 8'h77, 8'h00, 8'h84, 8'h66, 8'h00, 8'h85, 8'h55,
                             8'h00, 8'h80, 8'h44, 8'h00, 8'h81, 8'h33, 8'h00, 8'h86, 8'h05};
    set_a = add_set(16'h0040, 16'h0100, 16'h0200, 1);
    traffic_sets = '{set_a, default_set};
    ready_mode = READY_RANDOM;
    ready_percent = 75;

    for (int round = 0; round < 3; round++) begin
      commit_settings(set_a);
      void'(Ring::post(8'h04, {1'b1, ENABLE}, 8'h00));
      void'(Ring::post(8'h04, {1'b1, COMMIT}, 8'h00));
      ring_flush();
      ring_wait_idle(4, COMMIT);
      first = deal_count;
      for (int i = 0; i < 18; i++)
        queue_tile(random_tile(30, 250));
      while (deal_count < first + 6)
        @(posedge clk);
      mark = deal_count;

      case (round)
        0: begin
          // Mid-frame, valid held across the reset
          foreach (run[i])
            Ring::push(1'b1, run[i], 8'h00, 8'h00, -1, 0, 1'b0);
          while (Ring::queue.size() > 16)
            @(posedge ring_clk);
          @(posedge ring_clk);
          #1.0;
          ring_reset_now();
        end
        1: begin
          // Frame in the first cycle after
          @(posedge ring_clk);
          #2.5;
          ring_rst_n = 1'b0;
          ring_reset_asserted();
          repeat (3)
            @(posedge ring_clk);
          #1.0;
          frame = Ring::post(8'h00, {1'b1, ORIGIN_X}, 8'h3C, 1'b0);
          @(posedge ring_clk);
          #2.5;
          ring_rst_n = 1'b1;
          ring_flush();
          frame = Ring::post(8'h00, {1'b0, ORIGIN_X}, 8'h00, 1'b0);
          ring_wait(frame);
          value = Ring::result[frame][2];
          if (value != 8'h00 && value != 8'h3C)
            fail($sformatf("a write in the first ring cycle after a ring reset left ORIGIN_X at %h", value));
          $display("write in the first ring cycle after a ring reset: %s", (value == 8'h3C) ? "served" : "ignored");
          RingModel::top_shadow[0] = value;
          void'(Ring::post(8'h00, {1'b1, 7'h02}, 8'h11));
          void'(Ring::post(8'h00, {1'b0, 7'h02}, 8'h00));
        end
        default: begin
          // Among back-to-back reads
          for (int i = 0; i < 40; i++)
            void'(Ring::post(8'($urandom_range(6)), {1'b0, IDENTITY}, 8'h00));
          while (Ring::queue.size() > 100)
            @(posedge ring_clk);
          #(0.5 + $urandom_range(9000) / 1000.0);
          ring_reset_now();
        end
      endcase

      ring_flush();
      post_mapped_reads();
      ring_flush();
      ring_wait_idle(0, COMMIT);
      ring_wait_idle(4, COMMIT);
      settled = deal_count;
      for (int i = 0; i < 16; i++)
        queue_tile(random_tile(30, 250));
      wait_drained();
      expect_sets(first, mark, 1 << set_a, "before the ring reset");
      expect_switch(mark, settled, set_a, default_set, "across the ring reset");
      expect_sets(settled, deal_count, 1 << default_set, "after the ring reset");
      if (finished_between(3, first, mark) != 0)
        fail("disabled engine 3 got a tile");
      if (finished_between(3, settled, deal_count) == 0)
        fail("engine 3 got no tile after the ring reset enabled it");
      $display("ring reset %0d: tiles %0d to %0d straddle it", round, mark, settled);
    end
  endtask

  // BOTH RESETS

  // Shadow update and commit
  function automatic int post_commit(input int set);
    settings_t now;
    settings_t target;
    now = RingModel::shadow_settings();
    target = set_value[set];
    if (now.origin_x != target.origin_x || now.origin_y != target.origin_y || now.origin_z != target.origin_z ||
        now.shift != target.shift)
      post_shadow(target);
    return Ring::post(8'h00, {1'b1, COMMIT}, 8'h00);
  endfunction

  task automatic wait_watch(input int frame);
    watch_hit = 1'b0;
    watch_frame = frame;
    for (int i = 0; i < 100000 && !watch_hit; i++)
      @(posedge clk);
    if (!watch_hit)
      fail("the commit frame never reached the ring");
  endtask

  task automatic run_both_resets();
    int set;
    int set_a;
    int set_b;
    int mark;
    int window;
    int frame;
    int t;
    int polls [$];

    // Random start states
    for (int round = 0; round < 3; round++) begin
      set = add_set(16'($urandom_range(16'h3000)), 16'($urandom_range(16'h3000)), 16'($urandom_range(16'h3000)),
                    int'($urandom_range(6)));
      traffic_sets = '{set, default_set};
      commit_settings(set);
      input_gap_percent = int'($urandom_range(40));
      input_gap_longest = 4;
      ready_mode = $urandom_range(1) ? READY_RANDOM : READY_BURSTS;
      ready_percent = 40 + int'($urandom_range(60));
      Ring::idle_longest = int'($urandom_range(3));
      for (int i = 0; i < 2 + int'($urandom_range(10)); i++)
        queue_tile(random_tile(1, 400));
      for (int i = 0; i < 30; i++)
        void'(Ring::post(8'($urandom_range(8)), {1'b0, 7'($urandom_range(20))}, 8'($urandom)));
      wait_cycles(int'($urandom_range(3000)));
      #(period_ns * 0.37);
      mark = deal_count;
      both_resets_now();
      ring_flush();
      input_gap_percent = 0;
      Ring::idle_longest = 0;
      post_mapped_reads();
      ring_flush();
      ring_wait_idle(0, COMMIT);
      for (int i = 0; i < 3; i++)
        queue_tile(random_tile(1, 200));
      wait_drained();
      expect_sets(mark, deal_count, 1 << default_set, "after both resets");
    end

    // Resets swept across a commit
    set_a = add_set(16'h0100, 16'h0100, 16'h0100, 1);
    set_b = add_set(16'h0140, 16'h0100, 16'h0100, 1);
    traffic_sets = '{set_a, set_b, default_set};
    ready_mode = READY_ALWAYS;
    commit_settings(set_a);
    frame = post_commit(set_b);
    for (int i = 0; i < 16; i++)
      polls.push_back(Ring::post(8'h00, {1'b0, COMMIT}, 8'h00));
    ring_flush();
    window = -1;
    foreach (polls[i])
      if (window < 0 && !Ring::result[polls[i]][2][0])
        window = int'(Ring::sampled[polls[i]] - Ring::sampled[frame]);
    if (window < 0 || window > 400)
      fail($sformatf("a commit stays busy for %0d cycles", window));
    window = (window < 0 || window > 400) ? 400 : window + 10;
    $display("a commit is busy for less than %0d cycles after its data byte, the window swept", window);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= window; offset += (kind == 0) ? 1 : 7) begin
        void'(post_commit(set_a));
        ring_wait_idle(0, COMMIT);
        frame = post_commit(set_b);
        wait_watch(frame);
        #(period_ns * (offset + 0.37));
        case (kind)
          0: core_reset_now();
          1: ring_reset_now();
          default: both_resets_now();
        endcase

        // A core reset alone keeps the committed set for the very next tile.
        if (kind != 0)
          ring_wait_idle(0, COMMIT);
        void'(Ring::post(8'h00, {1'b0, ACTIVE}, 8'h00));
        t = random_tile(1, 12);
        queue_tile(t);
        wait_drained();
        if (tile_state[t] == DONE && matched_sets(t) != (1 << ((kind == 0) ? set_b : default_set)))
          fail($sformatf("%s reset %0d cycles into a commit: the next tile used set mask %h",
                         (kind == 0) ? "core" : (kind == 1) ? "ring" : "both", offset, matched_sets(t)));
      end
  endtask

  // SETTINGS ACROSS A CORE RESET

  // With an enabled engine idle, s_pts_tready rises at most 12 ring_clk cycles and 16 clk
  // cycles after a core reset's release, whatever was committed before the release.
  localparam int READY_LAG_CYCLES = 16;

  // Minimum resets are swept from a commit's data byte to past the end of its transfer, about 90 clk cycles later
  localparam int COMMIT_SWEEP_CYCLES = 98;

  real ready_rise_longest = 0.0;

  task automatic expect_ready_rise(input real released, input string label);
    real limit;
    limit = 12 * RING_PERIOD_NS + READY_LAG_CYCLES * period_ns;
    while (s_pts_tready !== 1'b1) begin
      if ($realtime - released > limit) begin
        fail($sformatf("%s: s_pts_tready is still low %0.1f ns after the release", label, $realtime - released));
        return;
      end
      @(negedge clk);
    end
    if ($realtime - released > ready_rise_longest)
      ready_rise_longest = $realtime - released;
  endtask

  // Long resets are asserted and released between clk edges
  task automatic core_reset_enter();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    core_reset_asserted();
  endtask

  task automatic core_reset_leave(output real released);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    released = $realtime;
  endtask

  // Minimum reset with a tile offered from its start, so that its first beat waits at the release
  task automatic core_reset_offering(input int t, output real released);
    rst_n = 1'b0;
    core_reset_asserted();
    queue_tile(t);
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    released = $realtime;
  endtask

  task automatic commit_enable(input int engine, input logic enable);
    void'(Ring::post(8'(engine + 1), {1'b1, ENABLE}, {7'b0, enable}));
    void'(Ring::post(8'(engine + 1), {1'b1, COMMIT}, 8'h00));
    ring_flush();
    ring_wait_idle(engine + 1, COMMIT);
  endtask

  // A commit from the ring reaches the core only after the reset, so COMMIT stays busy
  task automatic expect_commit_busy(input int node, input string label);
    logic [7:0] value;
    ring_read(node, COMMIT, value);
    if (value[0] !== 1'b1)
      fail($sformatf("%s: COMMIT at node %0d reads idle while the core is in reset", label, node));
  endtask

  task automatic run_reset_settings();
    int set_a;
    int set_b;
    int t;
    int mark;
    int frame;
    real released;

    // Set B keeps a small box near its origin in one tile, and set A drops all of it.
    set_a = add_set(16'h4000, 16'h4000, 16'h4000, 0);
    set_b = add_set(16'h1000, 16'h1800, 16'h2000, 3);
    traffic_sets = '{set_a, set_b};
    ready_mode = READY_ALWAYS;
    commit_settings(set_a);

    // Top commit inside a long reset
    core_reset_enter();
    wait_cycles(300 + int'($urandom_range(300)));
    post_shadow(set_value[set_b]);
    void'(Ring::post(8'h00, {1'b1, COMMIT}, 8'h00));
    expect_commit_busy(0, "top commit in a core reset");
    wait_cycles(300 + int'($urandom_range(300)));
    expect_commit_busy(0, "top commit in a core reset");
    Shapes::add_box(30, set_value[set_b], '{0, 0, 0}, '{64, 64, 64});
    t = build_tile(1'b1);
    queue_tile(t);
    core_reset_leave(released);
    expect_ready_rise(released, "top commit in a core reset");
    wait_drained();
    if (tile_state[t] == DONE && (tile_tid[t] == 6 || matched_sets(t) != (1 << set_b)))
      fail($sformatf("top commit in a core reset: the first packet after the release left on TID %0d with set mask %h, expected %h",
                     tile_tid[t], matched_sets(t), 1 << set_b));

    // Engine disabled inside a long reset
    traffic_sets = '{set_b};
    core_reset_enter();
    wait_cycles(300 + int'($urandom_range(300)));
    void'(Ring::post(8'h01, {1'b1, ENABLE}, 8'h00));
    void'(Ring::post(8'h01, {1'b1, COMMIT}, 8'h00));
    expect_commit_busy(1, "engine 0 disabled in a core reset");
    wait_cycles(300 + int'($urandom_range(300)));
    mark = deal_count;
    for (int i = 0; i < 12; i++)
      queue_tile(random_tile(20, 120));
    core_reset_leave(released);
    expect_ready_rise(released, "engine 0 disabled in a core reset");
    wait_drained();
    if (finished_on(0, mark) != 0)
      fail($sformatf("engine 0, disabled in a core reset, got %0d of the tiles offered at the release",
                     finished_on(0, mark)));
    commit_enable(0, 1'b1);

    // Minimum resets across a top commit
    traffic_sets = '{set_a, set_b};
    for (int offset = 0; offset <= COMMIT_SWEEP_CYCLES; offset += 7) begin
      void'(post_commit(set_a));
      ring_wait_idle(0, COMMIT);
      frame = post_commit(set_b);
      wait_watch(frame);
      #(period_ns * (offset + 0.37));
      t = random_tile(1, 12);
      core_reset_offering(t, released);
      expect_ready_rise(released, $sformatf("reset %0d cycles into a top commit", offset));
      wait_drained();
      if (tile_state[t] == DONE && matched_sets(t) != (1 << set_b))
        fail($sformatf("reset %0d cycles into a top commit: the tile offered at the release used set mask %h", offset,
                       matched_sets(t)));
    end

    // Minimum resets across an engine commit, engine 0 alone enabled
    traffic_sets = '{set_b};
    for (int engine = 1; engine < 6; engine++)
      commit_enable(engine, 1'b0);
    for (int offset = 0; offset <= COMMIT_SWEEP_CYCLES; offset += 7) begin
      frame = Ring::post(8'h01, {1'b1, COMMIT}, 8'h00);
      wait_watch(frame);
      @(posedge ring_clk);
      #(period_ns * (offset + 0.37));
      t = random_tile(1, 12);
      core_reset_offering(t, released);
      expect_ready_rise(released, $sformatf("reset %0d cycles into a commit at engine 0, the only one enabled", offset));
      wait_drained();
      ring_wait_idle(1, COMMIT);
      if (tile_state[t] == DONE && tile_tid[t] != 0)
        fail($sformatf("reset %0d cycles into a commit at engine 0: the tile went to TID %0d with only engine 0 enabled", offset,
                       tile_tid[t]));
    end

    // Minimum resets across an engine disable, engines 0 and 1 enabled
    commit_enable(1, 1'b1);
    for (int offset = 0; offset <= COMMIT_SWEEP_CYCLES; offset += 7) begin
      void'(Ring::post(8'h01, {1'b1, ENABLE}, 8'h00));
      frame = Ring::post(8'h01, {1'b1, COMMIT}, 8'h00);
      wait_watch(frame);
      @(posedge ring_clk);
      #(period_ns * (offset + 0.37));
      t = random_tile(1, 12);
      core_reset_offering(t, released);
      expect_ready_rise(released, $sformatf("reset %0d cycles into disabling engine 0", offset));
      wait_drained();
      if (tile_state[t] == DONE && tile_tid[t] != 1)
        fail($sformatf("reset %0d cycles into disabling engine 0: the tile offered at the release went to TID %0d", offset,
                       tile_tid[t]));
      commit_enable(0, 1'b1);
    end
    for (int engine = 2; engine < 6; engine++)
      commit_enable(engine, 1'b1);

    mark = deal_count;
    for (int i = 0; i < 12; i++)
      queue_tile(random_tile(20, 120));
    wait_drained();
    for (int engine = 0; engine < 6; engine++)
      if (finished_on(engine, mark) == 0)
        fail($sformatf("engine %0d got no tile once every engine was enabled again", engine));
    $display("s_pts_tready rose at most %0.1f ns after a core reset with a commit in or just before it", ready_rise_longest);
  endtask

  // SNAPSHOT ACROSS A CORE RESET

  // The sweep starts at the ring edge at which the node takes the SNAPSHOT data byte and ends
  // past the load of the status registers, four ring_clk cycles later.
  localparam int SNAPSHOT_SWEEP_CYCLES = 48;

  // Writes after a release are swept over this many clk cycles
  localparam int SNAPSHOT_RELEASE_CYCLES = 30;

  localparam logic [47:0] TOP_COUNTERS = {16'd0, 16'd3, 16'd2};  // OVERFLOW, DROPPED, TILES after both status tiles

  // Status bytes from TILES upwards
  task automatic read_status(input int node, output logic [47:0] status);
    int frames [6];
    int count;
    count = (node == 0) ? 6 : 4;
    for (int i = 0; i < count; i++)
      frames[i] = Ring::post(8'(node), {1'b0, TILES + 7'(i)}, 8'h00);
    ring_wait(frames[count - 1]);
    status = '0;
    for (int i = 0; i < count; i++)
      status[8 * i +: 8] = Ring::result[frames[i]][2];
  endtask

  function automatic string status_text(input int node, input logic [47:0] status);
    if (node == 0)
      return $sformatf("%0d %0d %0d", status[15:0], status[31:16], status[47:32]);
    return $sformatf("%0d %0d", status[15:0], status[31:16]);
  endfunction

  // One tile since the last core reset: at the top a packet whose points are all dropped, at an engine a box for that engine
  task automatic status_tile(input int node, input int points, output int t);
    settings_t settings;
    settings = set_value[traffic_sets[0]];
    if (node == 0)
      for (int i = 0; i < points; i++)
        Shapes::add_point(int'(settings.origin_x) + i, int'(settings.origin_y) - 1, int'(settings.origin_z));
    else
      Shapes::add_box(points, settings, '{0, 0, 0}, '{1024, 1024, 1024});
    t = build_tile(1'b1);
    queue_tile(t);
    wait_drained();
    if (node > 0 && tile_tid[t] != node - 1)
      fail($sformatf("a status tile went to TID %0d, not engine %0d", tile_tid[t], node - 1));
  endtask

  // Two tiles with a snapshot between them, so that the previous status matches neither outcome of the next one
  task automatic status_setup(input int node, output logic [47:0] previous, output int second);
    logic [47:0] status;
    int first;
    int lowest;
    int highest;

    status_tile(node, node == 0 ? 1 : 8, first);
    void'(Ring::post(8'(node), {1'b1, SNAPSHOT}, 8'h00));
    ring_flush();
    ring_wait_idle(node, SNAPSHOT);
    read_status(node, previous);
    if (node == 0 && previous != {16'd0, 16'd1, 16'd1})
      fail($sformatf("snapshot at node 0 without a reset: TILES, DROPPED, OVERFLOW read %s, expected 1 1 0",
                     status_text(0, previous)));
    if (node > 0) begin
      cycle_bounds(first, lowest, highest);
      if (previous[15:0] != 16'd1 || int'(previous[31:16]) < lowest || int'(previous[31:16]) > highest)
        fail($sformatf("snapshot at node %0d without a reset: TILES, LAST_CYCLES read %s, expected 1 and %0d to %0d", node,
                       status_text(node, previous), lowest, highest));
    end

    status_tile(node, node == 0 ? 2 : 200, second);
  endtask

  // A minimum core reset at each offset from a SNAPSHOT write. The status must then hold one copy of the
  // counters, either as written (before the reset) or as cleared by the reset, never the previous snapshot.
  task automatic snapshot_sweep(input int node, input int step);
    logic [47:0] previous;
    logic [47:0] status;
    int second;
    int frame;
    int lowest;
    int highest;
    int before_count;
    int after_count;
    int wrong_count;
    int first_before;
    int last_after;
    string outcome;

    before_count = 0;
    after_count = 0;
    wrong_count = 0;
    first_before = -1;
    last_after = -1;
    core_reset();
    wait_cycles(200);

    for (int offset = 0; offset <= SNAPSHOT_SWEEP_CYCLES; offset += step) begin
      status_setup(node, previous, second);
      if (node > 0)
        cycle_bounds(second, lowest, highest);

      frame = Ring::post(8'(node), {1'b1, SNAPSHOT}, 8'h00);
      wait_watch(frame);
      repeat (node)
        @(posedge ring_clk);
      @(posedge clk);
      #(period_ns * (offset + 0.37));
      core_reset_now();
      ring_flush();
      ring_wait_idle(node, SNAPSHOT);
      read_status(node, status);

      if (node == 0 ? status == TOP_COUNTERS :
          status[15:0] == 16'd2 && int'(status[31:16]) >= lowest && int'(status[31:16]) <= highest) begin
        before_count++;
        if (first_before < 0)
          first_before = offset;
        continue;
      end
      if (status == '0) begin
        after_count++;
        last_after = offset;
        continue;
      end

      wrong_count++;
      outcome = (status == previous) ? "the previous snapshot" : "neither copy";
      if (node == 0)
        fail($sformatf("snapshot at node 0 with a core reset %0d cycles after its data byte: TILES, DROPPED, OVERFLOW read %s, %s, expected %s or 0 0 0",
                       offset, status_text(0, status), outcome, status_text(0, TOP_COUNTERS)));
      else
        fail($sformatf("snapshot at node %0d with a core reset %0d cycles after its data byte: TILES, LAST_CYCLES read %s, %s, expected 2 and %0d to %0d, or 0 0",
                       node, offset, status_text(node, status), outcome, lowest, highest));
    end

    // A sweep that never straddles the copy proves nothing
    if (before_count == 0 || after_count == 0)
      fail($sformatf("the snapshot sweep at node %0d copied the counters before the reset %0d times and after it %0d times, so it missed the copy",
                     node, before_count, after_count));
    $display("snapshot sweep at node %0d: copy before the reset %0d times (first at %0d cycles), after it %0d times (last at %0d cycles), wrong %0d times",
             node, before_count, first_before, after_count, last_after, wrong_count);
  endtask

  // A SNAPSHOT taken by the top node shortly after a minimum core reset's release must copy the counters
  // as the reset left them. The write is posted just after a ring edge, so the node takes its data byte
  // four ring_clk edges later, and the reset is timed back from that edge.
  task automatic snapshot_after_release();
    logic [47:0] previous;
    logic [47:0] status;
    int second;
    int frame;
    int wrong_count;
    real wait_ns;
    string outcome;

    wrong_count = 0;
    for (int delay = 0; delay <= SNAPSHOT_RELEASE_CYCLES; delay++) begin
      status_setup(0, previous, second);
      ring_flush();

      @(posedge ring_clk);
      #1.0;
      wait_ns = 4 * RING_PERIOD_NS - 1.0 - (delay + CORE_RESET_CYCLES) * period_ns;
      if (wait_ns < 0.0) begin
        fail($sformatf("SNAPSHOT %0d cycles after a release needs a reset before the write was posted", delay));
        break;
      end
      fork
        begin
          #(wait_ns);
          core_reset_now();
        end
      join_none
      watch_hit = 1'b0;
      frame = Ring::post(8'h00, {1'b1, SNAPSHOT}, 8'h00);
      watch_frame = frame;
      repeat (3)
        @(posedge ring_clk);
      #0.1;
      if (watch_hit)
        fail($sformatf("SNAPSHOT %0d cycles after a release: the data byte reached node 0 an edge early", delay));
      @(posedge ring_clk);
      #0.1;
      if (!watch_hit)
        fail($sformatf("SNAPSHOT %0d cycles after a release: the data byte had not reached node 0 four edges after it was posted", delay));
      if (rst_n !== 1'b1)
        fail($sformatf("SNAPSHOT %0d cycles after a release: the core reset is still asserted at the data byte", delay));

      ring_flush();
      ring_wait_idle(0, SNAPSHOT);
      read_status(0, status);
      if (status != '0) begin
        wrong_count++;
        if (status == previous)
          outcome = "the previous snapshot";
        else if (status == TOP_COUNTERS)
          outcome = "the counters from before the reset";
        else
          outcome = "neither";
        fail($sformatf("SNAPSHOT written %0d cycles after a core reset's release: TILES, DROPPED, OVERFLOW read %s, %s, expected 0 0 0",
                       delay, status_text(0, status), outcome));
      end
    end
    $display("snapshot after a release: %0d of %0d writes left a status other than 0 0 0", wrong_count,
             SNAPSHOT_RELEASE_CYCLES + 1);
  endtask

  task automatic run_reset_snapshot();
    int set;
    set = add_set(16'h0100, 16'h0100, 16'h0100, 2);
    traffic_sets = '{set};
    ready_mode = READY_ALWAYS;
    commit_settings(set);
    snapshot_sweep(0, 1);
    snapshot_after_release();

    // Engine 0 alone takes both status tiles
    for (int engine = 1; engine < 6; engine++)
      commit_enable(engine, 1'b0);
    snapshot_sweep(1, 2);
    for (int engine = 1; engine < 6; engine++)
      commit_enable(engine, 1'b1);
  endtask

  // ONE-POINT PACKETS

  function automatic int one_point_tile(input int set);
    Shapes::add_box(1, set_value[set], '{0, 0, 0}, '{1024, 1024, 1024});
    return build_tile(1'b1);
  endfunction

  task automatic run_one_point();
    int set;
    int set_b;
    int long_tiles [$];
    int short_tiles [$];
    int dealt;
    int most_in_flight;
    longint first_done;
    set = default_set;
    traffic_sets = '{set};
    ready_mode = READY_ALWAYS;
    wait_cycles(200);

    // Only engine 5 idle
    for (int i = 0; i < 5; i++) begin
      Shapes::add_box(400, set_value[set], '{0, 0, 0}, '{1024, 1024, 1024});
      long_tiles.push_back(build_tile(1'b1));
      queue_tile(long_tiles[i]);
    end
    load_case("one_point", short_tiles, set, set_b);
    queue_tiles(short_tiles);
    wait_drained();
    first_done = tile_end[long_tiles[0]];
    foreach (long_tiles[i])
      if (tile_end[long_tiles[i]] < first_done)
        first_done = tile_end[long_tiles[i]];
    foreach (short_tiles[i])
      if (tile_start[short_tiles[i]] < first_done && tile_tid[short_tiles[i]] != 5)
        fail($sformatf("one-point tile %h went to TID %0d while only engine 5 was free", tile_number[short_tiles[i]],
                       tile_tid[short_tiles[i]]));

    // Coder stalled
    set = add_set(16'h0100, 16'h0100, 16'h0100, 0);
    traffic_sets = '{set};
    commit_settings(set);
    short_tiles.delete();
    ready_mode = READY_STALL;
    for (int i = 0; i < 9; i++) begin
      short_tiles.push_back(one_point_tile(set));
      queue_tile(short_tiles[i]);
    end
    wait_cycles(3000);
    dealt = 0;
    foreach (short_tiles[i])
      if (tile_state[short_tiles[i]] != QUEUED)
        dealt++;
    $display("%0d one-point packets were dealt while the coder stalled", dealt);
    ready_mode = READY_ALWAYS;
    wait_drained();

    // Stalled behind header-only packets
    short_tiles.delete();
    ready_mode = READY_STALL;
    for (int i = 0; i < 4; i++) begin
      Shapes::add_point(16'h0050, 16'h0200, 16'h0200);
      short_tiles.push_back(build_tile(1'b1));
      queue_tile(short_tiles[$]);
      short_tiles.push_back(one_point_tile(set));
      queue_tile(short_tiles[$]);
    end
    wait_cycles(2000);
    dealt = 0;
    foreach (short_tiles[i])
      if (tile_state[short_tiles[i]] != QUEUED)
        dealt++;
    $display("%0d packets were dealt while the coder stalled behind a header-only packet", dealt);
    ready_mode = READY_ALWAYS;
    wait_drained();

    // Coder almost stalled
    ready_mode = READY_RANDOM;
    ready_percent = 2;
    most_in_flight = 0;
    for (int i = 0; i < 24; i++)
      queue_tile(one_point_tile(set));
    while (!input_idle()) begin
      @(posedge clk);
      if (tiles_in_flight > most_in_flight)
        most_in_flight = tiles_in_flight;
    end
    $display("%0d one-point tiles were in flight at once behind an almost stalled coder", most_in_flight);
    if (most_in_flight < 7)
      fail("the run never had seven one-point tiles in flight behind the stalled coder");
    wait_drained();

    ready_mode = READY_BURSTS;
    ready_percent = 30;
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 0) begin
        Shapes::add_point(16'h0050, 16'h0200, 16'h0200);
        queue_tile(build_tile(1'b1));
      end
      else
        queue_tile(one_point_tile(set));
    end
    wait_drained();
    closing_tiles();
    check_snapshot();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": run_workload();
      "corners": run_corners();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "one_point": run_one_point();
      "reset_settings": run_reset_settings();
      "reset_snapshot": run_reset_snapshot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_all_finished();
    for (int tid = 0; tid < 7; tid++)
      if (out_open[tid])
        fail($sformatf("packet left open on TID %0d", tid));
    $display("simulated %0.1f us, %0d cycles, %0d tiles out", $realtime / 1000.0, cycle, dealt_packets);
    finish_run();
  end

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog: the run took over 20 ms of simulated time");
    finish_run();
  end

endmodule
