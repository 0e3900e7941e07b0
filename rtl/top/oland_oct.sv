// Top level of Oland-OCT, with the spine logic beside the column of six engines.
module oland_oct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [63:0] s_pts_tdata,
  input  logic        s_pts_tuser,
  input  logic        s_pts_tlast,
  input  logic        s_pts_tvalid,
  output logic        s_pts_tready,
  output logic [31:0] m_occ_tdata,
  output logic [3:0]  m_occ_tkeep,
  output logic [2:0]  m_occ_tid,
  output logic        m_occ_tuser,
  output logic        m_occ_tlast,
  output logic        m_occ_tvalid,
  input  logic        m_occ_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  logic             sync_rst_n;
  logic             ring_sync_rst_n;

  logic [50:0]      settings;
  logic             settings_ready;
  logic [47:0]      counters;

  logic             allow_first;
  logic             head_valid;
  logic             head_ready;
  logic             head_first;
  logic             head_last;
  logic [63:0]      head_data;
  logic             apply;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic [47:0]      beat_point;
  logic             judged_valid;
  logic             judged_first;
  logic             judged_last;
  logic             judged_keep;
  logic [29:0]      judged_point;

  logic [5:0]       load_valid;
  logic [5:0]       load_last;
  logic [29:0]      load_data;
  logic             header_valid;
  logic [6:0]       header_select;
  logic [28:0]      header_data;
  logic             header_write;
  logic [6:0]       header_write_select;
  logic [28:0]      header_write_data;
  logic [6:0]       header_accepted;
  logic [6:0]       header_sent;
  logic [5:0]       engine_ready;
  logic [5:0]       engine_done;
  logic [5:0]       stream_valid;
  logic [5:0][8:0]  stream_data;
  logic [5:0]       stream_ready;

  logic [5:0]       ld_valid;
  logic [5:0]       ld_last;
  logic [5:0][29:0] ld_data;
  logic [5:0]       ld_ready;
  logic [5:0]       ld_done;
  logic [5:0]       oc_valid;
  logic [5:0][7:0]  oc_data;
  logic [5:0]       oc_last;
  logic [5:0]       oc_ready;

  logic [6:0][7:0]  ring_data;  // entry k feeds engine k, entry 6 leaves the block
  logic [6:0]       ring_valid;
  logic [6:0][7:0]  scan_chain;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(sync_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_sync_rst_n)
  );

  // POINT INPUT AND VOXELIZER
  point_input u_point_input (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .s_pts_tdata (s_pts_tdata),
    .s_pts_tuser (s_pts_tuser),
    .s_pts_tlast (s_pts_tlast),
    .s_pts_tvalid(s_pts_tvalid),
    .s_pts_tready(s_pts_tready),
    .allow_first (allow_first),
    .head_valid  (head_valid),
    .head_ready  (head_ready),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_data   (head_data)
  );

  point_voxelizer u_voxelizer (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .apply    (apply),
    .settings (settings),
    .in_valid (beat_valid),
    .in_first (beat_first),
    .in_last  (beat_last),
    .in_point (beat_point),
    .out_valid(judged_valid),
    .out_first(judged_first),
    .out_last (judged_last),
    .out_keep (judged_keep),
    .out_point(judged_point)
  );

  // DEALER
  tile_dealer u_dealer (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .settings_ready(settings_ready),
    .allow_first   (allow_first),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_data     (head_data),
    .apply         (apply),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_point    (beat_point),
    .judged_valid  (judged_valid),
    .judged_first  (judged_first),
    .judged_last   (judged_last),
    .judged_keep   (judged_keep),
    .judged_point  (judged_point),
    .engine_ready  (engine_ready),
    .engine_done   (engine_done),
    .header_sent   (header_sent),
    .load_valid    (load_valid),
    .load_last     (load_last),
    .load_data     (load_data),
    .header_valid  (header_valid),
    .header_select (header_select),
    .header_data   (header_data),
    .counters      (counters)
  );

  // SPINE
  spine_pipeline u_spine (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .load_valid         (load_valid),
    .load_last          (load_last),
    .load_data          (load_data),
    .ld_valid           (ld_valid),
    .ld_last            (ld_last),
    .ld_data            (ld_data),
    .ld_ready           (ld_ready),
    .ld_done            (ld_done),
    .engine_ready       (engine_ready),
    .engine_done        (engine_done),
    .oc_valid           (oc_valid),
    .oc_data            (oc_data),
    .oc_last            (oc_last),
    .oc_ready           (oc_ready),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_ready       (stream_ready),
    .header_valid       (header_valid),
    .header_select      (header_select),
    .header_data        (header_data),
    .header_write       (header_write),
    .header_write_select(header_write_select),
    .header_write_data  (header_write_data),
    .header_accepted    (header_accepted),
    .header_sent        (header_sent)
  );

  // MERGER
  occupancy_merger u_merger (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .test_mode      (test_mode),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .stream_ready   (stream_ready),
    .header_write   (header_write),
    .header_select  (header_write_select),
    .header_data    (header_write_data),
    .header_accepted(header_accepted),
    .m_occ_tdata    (m_occ_tdata),
    .m_occ_tkeep    (m_occ_tkeep),
    .m_occ_tid      (m_occ_tid),
    .m_occ_tuser    (m_occ_tuser),
    .m_occ_tlast    (m_occ_tlast),
    .m_occ_tvalid   (m_occ_tvalid),
    .m_occ_tready   (m_occ_tready)
  );

  // RING NODE AND REGISTERS
  top_registers u_registers (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .settings      (settings),
    .settings_ready(settings_ready),
    .counters      (counters)
  );

  assign ring_out_data  = ring_data[6];
  assign ring_out_valid = ring_valid[6] && ring_sync_rst_n;

  // SCAN
  // Chains pass from engine to engine. Scan insertion adds the spine segments
  // and drives scan_out.
  assign scan_chain[0] = scan_in;
  assign scan_out      = '0;

  // ENGINES, SOUTH TO NORTH
  oct_engine u_engine0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .ld_valid      (ld_valid[0]),
    .ld_data       (ld_data[0]),
    .ld_last       (ld_last[0]),
    .ld_ready      (ld_ready[0]),
    .ld_done       (ld_done[0]),
    .oc_valid      (oc_valid[0]),
    .oc_data       (oc_data[0]),
    .oc_last       (oc_last[0]),
    .oc_ready      (oc_ready[0]),
    .ring_in_data  (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_valid(ring_valid[1])
  );

  oct_engine u_engine1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .ld_valid      (ld_valid[1]),
    .ld_data       (ld_data[1]),
    .ld_last       (ld_last[1]),
    .ld_ready      (ld_ready[1]),
    .ld_done       (ld_done[1]),
    .oc_valid      (oc_valid[1]),
    .oc_data       (oc_data[1]),
    .oc_last       (oc_last[1]),
    .oc_ready      (oc_ready[1]),
    .ring_in_data  (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_valid(ring_valid[2])
  );

  oct_engine u_engine2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .ld_valid      (ld_valid[2]),
    .ld_data       (ld_data[2]),
    .ld_last       (ld_last[2]),
    .ld_ready      (ld_ready[2]),
    .ld_done       (ld_done[2]),
    .oc_valid      (oc_valid[2]),
    .oc_data       (oc_data[2]),
    .oc_last       (oc_last[2]),
    .oc_ready      (oc_ready[2]),
    .ring_in_data  (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_valid(ring_valid[3])
  );

  oct_engine u_engine3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .ld_valid      (ld_valid[3]),
    .ld_data       (ld_data[3]),
    .ld_last       (ld_last[3]),
    .ld_ready      (ld_ready[3]),
    .ld_done       (ld_done[3]),
    .oc_valid      (oc_valid[3]),
    .oc_data       (oc_data[3]),
    .oc_last       (oc_last[3]),
    .oc_ready      (oc_ready[3]),
    .ring_in_data  (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_valid(ring_valid[4])
  );

  oct_engine u_engine4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5]),
    .ld_valid      (ld_valid[4]),
    .ld_data       (ld_data[4]),
    .ld_last       (ld_last[4]),
    .ld_ready      (ld_ready[4]),
    .ld_done       (ld_done[4]),
    .oc_valid      (oc_valid[4]),
    .oc_data       (oc_data[4]),
    .oc_last       (oc_last[4]),
    .oc_ready      (oc_ready[4]),
    .ring_in_data  (ring_data[4]),
    .ring_in_valid (ring_valid[4]),
    .ring_out_data (ring_data[5]),
    .ring_out_valid(ring_valid[5])
  );

  oct_engine u_engine5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6]),
    .ld_valid      (ld_valid[5]),
    .ld_data       (ld_data[5]),
    .ld_last       (ld_last[5]),
    .ld_ready      (ld_ready[5]),
    .ld_done       (ld_done[5]),
    .oc_valid      (oc_valid[5]),
    .oc_data       (oc_data[5]),
    .oc_last       (oc_last[5]),
    .oc_ready      (oc_ready[5]),
    .ring_in_data  (ring_data[5]),
    .ring_in_valid (ring_valid[5]),
    .ring_out_data (ring_data[6]),
    .ring_out_valid(ring_valid[6])
  );

endmodule
