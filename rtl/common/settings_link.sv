// Carries the committed settings word from the ring domain to the core.
module settings_link #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             commit,
  input  logic [WIDTH-1:0] committed,
  output logic             busy,
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] word,
  output logic             word_ready,
  output logic             word_strobe
);

  // RING SIDE

  logic             request;
  logic             pending;
  logic [WIDTH-1:0] hold;
  logic             need;
  logic             need_sync;
  logic             ack;
  logic             ack_sync;
  logic             start;

  bit_sync u_need_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (need),
    .q     (need_sync)
  );

  bit_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign start = !request && !ack_sync && (pending || commit || need_sync);

  // A ring reset leaves a transfer pending so that the defaults reach the core.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      pending <= (pending || commit) && !start;
      if (start) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  // The word in flight has no reset, so a ring reset cannot change it while the core samples it.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      hold <= committed;
    end
  end

  assign busy = pending || request || ack_sync;

  // CORE SIDE

  logic request_sync;
  logic capture;

  // The request synchronizer and the acknowledge reset to 1. After a core reset the
  // core acknowledges a request that is still high without taking its word, and takes
  // only a transfer that the ring side starts after the release, from the committed copy.
  bit_sync #(
    .RESET (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b1;
      need <= 1'b1;
      word <= DEFAULT;
      word_ready <= 1'b0;
      word_strobe <= 1'b0;
    end else begin
      ack <= request_sync;
      word_strobe <= capture;
      if (capture) begin
        need <= 1'b0;
        word <= hold;
        word_ready <= 1'b1;
      end
    end
  end

endmodule
