// Emitter: in-order job queue of occupancy bytes and single-point chains.
module emitter (
  input  logic        clk,
  input  logic        rst_n,

  // jobs
  input  logic        job_reserve,
  output logic        job_room,
  input  logic        job_valid,
  input  logic        job_chain,
  input  logic        job_last,
  input  logic [3:0]  job_level,
  input  logic [29:0] job_payload,

  // occupancy stream
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int JOBS = 8;

  // JOB QUEUE

  logic [JOBS-1:0][35:0] jobs;
  logic [2:0]            head;
  logic [2:0]            tail;
  logic [3:0]            held;
  logic [3:0]            reserved;
  logic                  take;

  assign job_room = held + reserved < 4'(JOBS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      held <= 4'd0;
      reserved <= 4'd0;
    end else begin
      held <= held + {3'd0, job_valid} - {3'd0, take};
      reserved <= reserved + {3'd0, job_reserve} - {3'd0, job_valid};
      if (job_valid) begin
        tail <= tail + 3'd1;
      end
      if (take) begin
        head <= head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      jobs[tail] <= {job_chain, job_last, job_level, job_payload};
    end
  end

  // CHAIN EXPANSION

  logic        next_chain;
  logic        next_last;
  logic [3:0]  next_level;
  logic [29:0] next_payload;
  logic [9:0]  start_x;
  logic [9:0]  start_y;
  logic [9:0]  start_z;
  logic        chain_active;
  logic        chain_last;
  logic [3:0]  chain_level;     // level of the next byte of the chain
  logic [9:0]  chain_x;
  logic [9:0]  chain_y;
  logic [9:0]  chain_z;
  logic        advance;

  assign {next_chain, next_last, next_level, next_payload} = jobs[head];
  assign start_x = next_payload[29:20] << next_level;
  assign start_y = next_payload[19:10] << next_level;
  assign start_z = next_payload[9:0] << next_level;
  assign advance = !out_valid || out_ready;
  assign take = advance && !chain_active && held != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
      out_last <= 1'b0;
      chain_active <= 1'b0;
      chain_last <= 1'b0;
      chain_level <= 4'd0;
      chain_x <= 10'd0;
      chain_y <= 10'd0;
      chain_z <= 10'd0;
    end else if (advance) begin
      out_valid <= chain_active || held != 4'd0;
      if (chain_active) begin
        out_data <= 8'd1 << {chain_x[9], chain_y[9], chain_z[9]};
        out_last <= chain_last && chain_level == 4'd9;
        chain_active <= chain_level != 4'd9;
        chain_level <= chain_level + 4'd1;
        chain_x <= chain_x << 1;
        chain_y <= chain_y << 1;
        chain_z <= chain_z << 1;
      end else if (take) begin
        if (next_chain) begin
          out_data <= 8'd1 << {start_x[9], start_y[9], start_z[9]};
          out_last <= next_last && next_level == 4'd9;
          chain_active <= next_level != 4'd9;
          chain_last <= next_last;
          chain_level <= next_level + 4'd1;
          chain_x <= start_x << 1;
          chain_y <= start_y << 1;
          chain_z <= start_z << 1;
        end else begin
          out_data <= next_payload[7:0];
          out_last <= next_last;
        end
      end
    end
  end

endmodule
