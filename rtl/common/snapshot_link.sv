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
  input  logic             rst_n,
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

  logic pending_sync;
  logic capture;

  // The pending synchronizer and the acknowledge reset to 1. After a core reset the
  // core acknowledges a request that is still pending without copying again, so the
  // holding register stays still until the ring side has loaded it.
  bit_sync #(
    .RESET (1'b1)
  ) u_pending_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending),
    .q     (pending_sync)
  );

  assign capture = pending_sync && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b1;
    end else begin
      ack <= pending_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      holding <= counters;
    end
  end

endmodule
