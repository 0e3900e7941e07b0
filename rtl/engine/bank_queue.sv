// Conflict queue of one destination bank, taking up to four points a cycle and writing one.
module bank_queue #(
  parameter int DEPTH = 8,
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [4:0]       now,

  // crossbar stage
  input  logic             x_valid,
  input  logic [3:0]       x_lanes,
  input  logic [3:0][9:0]  x_index,
  input  logic [3:0][29:0] x_point,
  input  logic [4:0]       x_stamp,

  // bank write
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [29:0]      write_point,

  output logic             room,
  output logic             empty
);

  localparam logic [3:0] LAST = 4'(DEPTH - 1);
  localparam logic [3:0] ROOM = 4'(DEPTH - 3);

  logic [3:0]      fill;
  logic [3:0]      head;
  logic [3:0]      tail;
  logic [3:0]      match;
  logic [3:0][1:0] offset;
  logic [3:0][3:0] slot;
  logic [2:0]      arrivals;
  logic            pop;
  logic [3:0]      fill_next;
  logic [3:0][1:0] x_bank;

  // CROSSBAR

  for (genvar lane = 0; lane < 4; lane++) begin : g_bank
    assign x_bank[lane] = x_index[lane][1:0];
  end

  always_comb begin
    arrivals = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      match[lane] = x_valid && x_lanes[lane] && x_bank[lane] == 2'(BANK);
      offset[lane] = arrivals[1:0];
      arrivals = arrivals + {2'd0, match[lane]};
    end
  end

  function automatic logic [3:0] wrap(input logic [4:0] position);
    if (position > {1'b0, LAST}) begin
      return 4'(position - 5'(DEPTH));
    end
    return position[3:0];
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      slot[lane] = wrap({1'b0, tail} + {3'd0, offset[lane]});
    end
  end

  // POINTERS

  assign pop = fill != 4'd0;
  assign fill_next = fill + {1'b0, arrivals} - {3'd0, pop};
  assign room = fill_next <= ROOM;
  assign empty = !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      fill <= fill_next;
      tail <= wrap({1'b0, tail} + {2'd0, arrivals});
      if (pop) begin
        head <= wrap({1'b0, head} + 5'd1);
      end
    end
  end

  // ENTRIES

  logic [DEPTH-1:0][37:0] entries;
  logic [DEPTH-1:0][4:0]  deadlines;
  logic [3:0][37:0]       words;
  logic [3:0][4:0]        due;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign words[lane] = {x_index[lane][9:2], x_point[lane]};
    assign due[lane] = x_stamp + 5'd6 + 5'(fill) - {4'd0, pop} + {3'd0, offset[lane]};
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        load;
    logic [37:0] incoming;
    logic [4:0]  incoming_deadline;
    logic        entry_clk;
    logic [37:0] stored;
    logic [4:0]  stored_deadline;

    always_comb begin
      load = 1'b0;
      incoming = words[0];
      incoming_deadline = due[0];
      for (int lane = 0; lane < 4; lane++) begin
        if (match[lane] && slot[lane] == 4'(entry)) begin
          load = 1'b1;
          incoming = words[lane];
          incoming_deadline = due[lane];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
      stored_deadline <= incoming_deadline;
    end

    assign entries[entry] = stored;
    assign deadlines[entry] = stored_deadline;
  end

  // BANK WRITE

  logic [37:0] head_word;

  assign head_word = entries[head];
  assign write_valid = pop;
  assign write_address = head_word[37:30];
  assign write_point = head_word[29:0];

  // A point meets its bank one cycle after it leaves the queue, at most 6 + k cycles after its read.
  logic [4:0] slack;

  assign slack = deadlines[head] - now - 5'd1;

  assert property (@(posedge clk) disable iff (!rst_n) !pop || !slack[4]);

endmodule
