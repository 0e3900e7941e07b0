// Tile statistics: finished tiles and the cycles of the last one.
module tile_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_start,
  input  logic        tile_end,
  output logic        slots_full,
  output logic [15:0] tiles,
  output logic [15:0] last_cycles
);

  // Two tiles can be open at once: one still emitting and one loading or in process.
  logic [1:0]       active;
  logic [1:0][15:0] elapsed;
  logic             start_slot;
  logic             end_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 2'b00;
      elapsed <= '0;
      start_slot <= 1'b0;
      end_slot <= 1'b0;
      tiles <= 16'd0;
      last_cycles <= 16'd0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (tile_start && start_slot == 1'(slot)) begin
          active[slot] <= 1'b1;
          elapsed[slot] <= 16'd2;
        end else if (tile_end && end_slot == 1'(slot)) begin
          active[slot] <= 1'b0;
        end else if (active[slot] && elapsed[slot] != 16'hFFFF) begin
          elapsed[slot] <= elapsed[slot] + 16'd1;
        end
      end
      if (tile_start) begin
        start_slot <= !start_slot;
      end
      if (tile_end) begin
        end_slot <= !end_slot;
        tiles <= tiles + 16'd1;
        last_cycles <= elapsed[end_slot];
      end
    end
  end

  assign slots_full = active == 2'b11;

endmodule
