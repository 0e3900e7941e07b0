// Engine ring node with the ENABLE setting and the tile statistics snapshot.
module engine_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk,
  input  logic        rst_n,
  output logic        enable,
  output logic        enable_ready,
  input  logic [15:0] tiles,
  input  logic [15:0] last_cycles
);

  localparam logic [6:0] ENABLE = 7'h00;
  localparam logic [6:0] COMMIT = 7'h07;
  localparam logic [6:0] SNAPSHOT = 7'h08;
  localparam logic [6:0] TILES_LOW = 7'h09;
  localparam logic [6:0] TILES_HIGH = 7'h0A;
  localparam logic [6:0] CYCLES_LOW = 7'h0B;
  localparam logic [6:0] CYCLES_HIGH = 7'h0C;
  localparam logic [6:0] ID = 7'h0F;
  localparam logic [6:0] ACTIVE_ENABLE = 7'h10;
  localparam logic [7:0] IDENTITY = 8'h45;

  logic [6:0]  reg_address;
  logic        reg_write;
  logic [7:0]  reg_write_data;
  logic [7:0]  reg_read_data;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // REGISTERS

  logic        shadow;
  logic        committed;
  logic        commit;
  logic        commit_busy;
  logic        snapshot;
  logic        snapshot_busy;
  logic [31:0] status;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow <= 1'b1;
      committed <= 1'b1;
      commit <= 1'b0;
    end else begin
      commit <= reg_write && reg_address == COMMIT;
      if (reg_write && reg_address == ENABLE) begin
        shadow <= reg_write_data[0];
      end
      if (reg_write && reg_address == COMMIT) begin
        committed <= shadow;
      end
    end
  end

  assign snapshot = reg_write && reg_address == SNAPSHOT;

  always_comb begin
    case (reg_address)
      ENABLE: reg_read_data = {7'd0, shadow};
      COMMIT: reg_read_data = {7'd0, commit_busy};
      SNAPSHOT: reg_read_data = {7'd0, snapshot_busy};
      TILES_LOW: reg_read_data = status[7:0];
      TILES_HIGH: reg_read_data = status[15:8];
      CYCLES_LOW: reg_read_data = status[23:16];
      CYCLES_HIGH: reg_read_data = status[31:24];
      ID: reg_read_data = IDENTITY;
      ACTIVE_ENABLE: reg_read_data = {7'd0, committed};
      default: reg_read_data = 8'd0;
    endcase
  end

  // CROSSINGS


  settings_link #(
    .WIDTH   (1),
    .DEFAULT (1'b1)
  ) u_settings (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .commit      (commit),
    .committed   (committed),
    .busy        (commit_busy),
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (enable),
    .word_ready  (enable_ready),
    .word_strobe ()
  );

  snapshot_link #(
    .WIDTH (32)
  ) u_snapshot (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .request    (snapshot),
    .busy       (snapshot_busy),
    .status     (status),
    .clk        (clk),
    .counters   ({last_cycles, tiles})
  );

endmodule
