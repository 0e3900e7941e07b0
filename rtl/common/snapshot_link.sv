// Copies live core counters into ring-domain status registers without tearing.
module snapshot_link #(
  parameter int WIDTH = 16
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             request,
  output logic             busy,
  output logic [WIDTH-1:0] status,
  input  logic             clk,
  input  logic [WIDTH-1:0] counters
);

  // RING SIDE

  logic             pending;
  logic             ack;
  logic             ack_sync;
  logic [WIDTH-1:0] holding;

  bit_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      status <= '0;
    end else begin
      if (request && !busy) begin
        pending <= 1'b1;
      end else if (pending && ack_sync) begin
        pending <= 1'b0;
        status <= holding;
      end
    end
  end

  assign busy = pending || ack_sync;

  // CORE SIDE
  // The core side takes no core reset. A snapshot under way then completes
  // across a core reset with exactly one copy, and holding stays still from the
  // copy until the ring side has loaded it and pending has fallen.

  logic pending_sync;
  logic capture;

  bit_sync u_pending_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pending),
    .q     (pending_sync)
  );

  assign capture = pending_sync && !ack;

  always_ff @(posedge clk) begin
    ack <= pending_sync;
  end

  // The core never copies while the ring side may load holding.
  assert property (@(posedge clk) !(capture && ack_sync));

  always_ff @(posedge clk) begin
    if (capture) begin
      holding <= counters;
    end
  end

endmodule
