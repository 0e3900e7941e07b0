// Dealer that picks an engine at a packet's first beat, delivers its points and writes its header record.
module tile_dealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_ready,
  output logic        allow_first,
  input  logic        head_valid,
  output logic        head_ready,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [63:0] head_data,
  output logic        apply,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [47:0] beat_point,
  input  logic        judged_valid,
  input  logic        judged_first,
  input  logic        judged_last,
  input  logic        judged_keep,
  input  logic [29:0] judged_point,
  input  logic [5:0]  engine_ready,
  input  logic [5:0]  engine_done,
  input  logic [6:0]  header_sent,    // bit 6 is the header-only slot
  output logic [5:0]  load_valid,
  output logic [5:0]  load_last,
  output logic [29:0] load_data,
  output logic        header_valid,
  output logic [6:0]  header_select,  // bit 6 is the header-only slot
  output logic [28:0] header_data,
  output logic [47:0] counters        // OVERFLOW [47:32], DROPPED [31:16], TILES [15:0]
);

  logic [5:0]  busy;
  logic [5:0]  done_seen;
  logic [5:0]  header_seen;
  logic [5:0]  last_pick;
  logic [5:0]  pick;           // round-robin choice over the available engines
  logic [5:0]  pick_next;
  logic [5:0]  last_pick_next;
  logic [5:0]  available_next;
  logic [5:0]  deal;
  logic [5:0]  release_empty;  // engine of a packet that kept no point
  logic [5:0]  done_now;
  logic [5:0]  header_now;
  logic [5:0]  busy_next;
  logic        packet_open;    // from a first beat until its last beat is judged
  logic        slot_full;
  logic        packet_open_next;
  logic        slot_full_next;
  logic        start_ok;       // an engine is free and the header-only slot is empty
  logic        head_pass;
  logic        packet_start;

  logic [5:0]  packet_engine;
  logic [15:0] tile_number;
  logic [10:0] kept_count;
  logic        overflow_flag;
  logic        dropped_flag;
  logic [10:0] count_base;
  logic        overflow_base;
  logic        dropped_base;
  logic        send;
  logic        overflow_point;
  logic        dropped_point;
  logic [10:0] count_now;
  logic        overflow_now;
  logic        dropped_now;
  logic        packet_end;
  logic        packet_empty;

  logic [15:0] tiles_count;
  logic [15:0] dropped_count;
  logic [15:0] overflow_count;

  // ENGINE CHOICE
  // The choice and the start condition are registered from next-state values to
  // keep the first-beat decision on flops. Starts are a pipeline length apart,
  // which leaves the registered choice exact.
  assign head_ready     = !head_first || start_ok;
  assign head_pass      = head_valid && head_ready;
  assign packet_start   = head_pass && head_first;
  assign apply          = packet_start;
  assign deal           = packet_start ? pick : '0;
  assign last_pick_next = packet_start ? pick : last_pick;

  top_round_robin #(
    .COUNT(6)
  ) u_pick (
    .request (available_next),
    .previous(last_pick_next),
    .grant   (pick_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 6'b100000;
      pick      <= '0;
    end else begin
      last_pick <= last_pick_next;
      pick      <= pick_next;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_engine <= pick;
      tile_number   <= head_data[63:48];
    end
  end

  // BUSY BITS
  assign done_now       = done_seen | engine_done;
  assign header_now     = header_seen | header_sent[5:0];
  assign release_empty  = packet_empty ? packet_engine : '0;
  assign busy_next      = deal | (busy & ~release_empty & ~(done_now & header_now));
  assign available_next = ~busy_next & engine_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= '0;
      done_seen   <= '0;
      header_seen <= '0;
    end else begin
      busy        <= busy_next;
      done_seen   <= done_now & ~deal;
      header_seen <= header_now & ~deal;
    end
  end

  // PACKET AND SLOT STATE
  // A packet starts only once the previous one has been judged. The voxelizer then
  // holds one packet at most, and the one-entry slot cannot be claimed twice.
  assign packet_end       = judged_valid && judged_last;
  assign packet_empty     = packet_end && count_now == '0;
  assign packet_open_next = packet_start || (packet_open && !packet_end);
  assign slot_full_next   = packet_empty || (slot_full && !header_sent[6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      slot_full   <= 1'b0;
      start_ok    <= 1'b0;
      allow_first <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      slot_full   <= slot_full_next;
      start_ok    <= available_next != '0 && !packet_open_next && !slot_full_next;
      allow_first <= available_next != '0 && !packet_open_next && !slot_full_next && settings_ready;
    end
  end

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= head_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pass) begin
      beat_first <= head_first;
      beat_last  <= head_last;
      beat_point <= head_data[47:0];
    end
  end

  // POINT LIMIT
  assign count_base     = judged_first ? '0 : kept_count;
  assign overflow_base  = !judged_first && overflow_flag;
  assign dropped_base   = !judged_first && dropped_flag;
  assign send           = judged_keep && !count_base[10];
  assign overflow_point = judged_keep && count_base[10];
  assign dropped_point  = !judged_keep;
  assign count_now      = count_base + {10'd0, send};
  assign overflow_now   = overflow_base || overflow_point;
  assign dropped_now    = dropped_base || dropped_point;

  always_ff @(posedge clk) begin
    if (judged_valid) begin
      kept_count    <= count_now;
      overflow_flag <= overflow_now;
      dropped_flag  <= dropped_now;
    end
  end

  // LOAD BUS
  // The engine takes ld_last with its last point, or alone when that beat was dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
      load_last  <= '0;
    end else begin
      load_valid <= (judged_valid && send) ? packet_engine : '0;
      load_last  <= (packet_end && count_now != '0) ? packet_engine : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_data <= '0;
    end else if (judged_valid && send) begin
      load_data <= judged_point;
    end
  end

  // HEADER RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= packet_end;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      header_select <= packet_empty ? 7'b1000000 : {1'b0, packet_engine};
      header_data   <= {dropped_now, overflow_now, count_now, tile_number};
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_count    <= '0;
      dropped_count  <= '0;
      overflow_count <= '0;
    end else if (judged_valid) begin
      tiles_count    <= tiles_count + {15'd0, judged_last};
      dropped_count  <= dropped_count + {15'd0, dropped_point};
      overflow_count <= overflow_count + {15'd0, overflow_point};
    end
  end

  assign counters = {overflow_count, dropped_count, tiles_count};

endmodule
