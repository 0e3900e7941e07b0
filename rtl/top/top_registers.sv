// Top ring node with its settings and status registers.
module top_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic [50:0] settings,        // shift [50:48], origin z [47:32], y [31:16], x [15:0]
  output logic        settings_ready,
  input  logic [47:0] counters         // OVERFLOW [47:32], DROPPED [31:16], TILES [15:0]
);

  localparam logic [6:0] ORIGIN_X_LOW  = 7'h00;
  localparam logic [6:0] ORIGIN_X_HIGH = 7'h01;
  localparam logic [6:0] ORIGIN_Y_LOW  = 7'h02;
  localparam logic [6:0] ORIGIN_Y_HIGH = 7'h03;
  localparam logic [6:0] ORIGIN_Z_LOW  = 7'h04;
  localparam logic [6:0] ORIGIN_Z_HIGH = 7'h05;
  localparam logic [6:0] SHIFT         = 7'h06;
  localparam logic [6:0] COMMIT        = 7'h07;
  localparam logic [6:0] SNAPSHOT      = 7'h08;

  logic [6:0]       reg_address;
  logic             reg_write;
  logic [7:0]       reg_write_data;
  logic [7:0]       reg_read_data;

  logic [50:0]      shadow;
  logic [50:0]      committed;
  logic             commit;
  logic             settings_busy;
  logic             snapshot_request;
  logic             snapshot_busy;
  logic [47:0]      status;
  logic [31:0][7:0] read_map;

  // RING NODE
  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reg_address   (reg_address),
    .reg_write     (reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  // SHADOW REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow <= '0;
    end else if (reg_write) begin
      case (reg_address)
        ORIGIN_X_LOW:  shadow[7:0]   <= reg_write_data;
        ORIGIN_X_HIGH: shadow[15:8]  <= reg_write_data;
        ORIGIN_Y_LOW:  shadow[23:16] <= reg_write_data;
        ORIGIN_Y_HIGH: shadow[31:24] <= reg_write_data;
        ORIGIN_Z_LOW:  shadow[39:32] <= reg_write_data;
        ORIGIN_Z_HIGH: shadow[47:40] <= reg_write_data;
        SHIFT:         shadow[50:48] <= (reg_write_data[2:0] == 3'd7) ? 3'd6 : reg_write_data[2:0];
        default:       ;
      endcase
    end
  end

  // COMMITTED COPY
  // The commit pulse is registered after the copy to give the link the new word.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed <= '0;
      commit    <= 1'b0;
    end else begin
      commit <= reg_write && reg_address == COMMIT;
      if (reg_write && reg_address == COMMIT) begin
        committed <= shadow;
      end
    end
  end

  settings_link #(
    .WIDTH  (51),
    .DEFAULT('0)
  ) u_settings_link (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .commit     (commit),
    .committed  (committed),
    .busy       (settings_busy),
    .clk        (clk),
    .rst_n      (rst_n),
    .word       (settings),
    .word_ready (settings_ready),
    .word_strobe()
  );

  // STATUS SNAPSHOT
  assign snapshot_request = reg_write && reg_address == SNAPSHOT;

  snapshot_link #(
    .WIDTH(48)
  ) u_snapshot_link (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .request   (snapshot_request),
    .busy      (snapshot_busy),
    .status    (status),
    .clk       (clk),
    .counters  (counters)
  );

  // REGISTER READ
  // Bytes by address, 8'h1F down to 8'h00
  assign read_map = {
    72'd0,
    5'd0, committed,
    8'h4F,
    status,
    7'd0, snapshot_busy,
    7'd0, settings_busy,
    5'd0, shadow
  };

  assign reg_read_data = (reg_address[6:5] == 2'b00) ? read_map[reg_address[4:0]] : 8'h00;

endmodule
