// Node stack: an eight-entry flop cache over the 64x28 spill macro.
module stack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push,
  input  logic [24:0] push_entry,
  input  logic        pop,
  input  logic        frame_empty,
  output logic [24:0] top_entry,
  output logic        stack_ready,
  output logic        stack_empty,
  output logic        stack_last
);

  logic [7:0][24:0] cache;
  logic [3:0]       fill;
  logic [6:0]       depth;          // entries held in the macro
  logic [2:0]       refill;         // refill reads in flight, by stage
  logic [1:0]       in_flight;
  logic             spill;
  logic             fetch;
  logic             arrival;
  logic [24:0]      memory_data;

  // MACRO TRAFFIC

  assign in_flight = {1'b0, refill[0]} + {1'b0, refill[1]} + {1'b0, refill[2]};
  assign arrival = refill[2];
  assign spill = push && fill == 4'd8;

  // Refill only while no frame is pushing, so that a spill never overtakes a refill in flight.
  assign fetch = frame_empty && depth != 7'd0 && ({2'd0, in_flight} + fill) <= 4'd2;

  stack_memory u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .access     (spill || fetch),
    .write      (spill),
    .address    (spill ? depth[5:0] : depth[5:0] - 6'd1),
    .write_data (cache[7]),
    .read_data  (memory_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      depth <= 7'd0;
      refill <= 3'd0;
    end else begin
      refill <= {refill[1:0], fetch};
      if (spill) begin
        fill <= 4'd8;
        depth <= depth + 7'd1;
      end else begin
        fill <= fill + {3'd0, push} - {3'd0, pop} + {3'd0, arrival};
        if (fetch) begin
          depth <= depth - 7'd1;
        end
      end
    end
  end

  // CACHE

  logic [7:0][24:0] shifted;
  logic [3:0]       landing;
  logic             cache_clk;

  assign landing = fill + {3'd0, push} - {3'd0, pop};

  always_comb begin
    if (push) begin
      shifted = {cache[6:0], push_entry};
    end else if (pop) begin
      shifted = {cache[7], cache[7:1]};
    end else begin
      shifted = cache;
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (arrival && landing == 4'(entry)) begin
        shifted[entry] = memory_data;
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (push || pop || arrival || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache <= shifted;
  end

  assign top_entry = cache[0];
  assign stack_ready = fill != 4'd0;
  assign stack_empty = fill == 4'd0 && depth == 7'd0 && refill == 3'd0;
  assign stack_last = fill == 4'd1 && depth == 7'd0 && refill == 3'd0;

endmodule
