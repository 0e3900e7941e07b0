// One node of the byte-wide register ring.
module ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic [6:0] reg_address,
  output logic       reg_write,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data
);

  localparam logic [7:0] SERVED = 8'hFF;

  logic       armed;          // input has been idle since the last ring reset
  logic [1:0] position;       // byte index within the current run of valid bytes
  logic       selected;
  logic       write_access;
  logic       out_valid;
  logic       take;

  assign take = armed && ring_in_valid;

  // FRAME STATE

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      position <= 2'd0;
      selected <= 1'b0;
      write_access <= 1'b0;
      reg_address <= 7'd0;
    end else begin
      if (!ring_in_valid) begin
        armed <= 1'b1;
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
      if (take && position == 2'd0) begin
        selected <= ring_in_data == 8'd0;
      end
      if (take && position == 2'd1 && selected) begin
        write_access <= ring_in_data[7];
        reg_address <= ring_in_data[6:0];
      end
    end
  end

  // REGISTER ACCESS

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
      reg_write_data <= 8'd0;
    end else begin
      reg_write <= take && position == 2'd2 && selected && write_access;
      if (take && position == 2'd2) begin
        reg_write_data <= ring_in_data;
      end
    end
  end

  // OUTPUT BYTE

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      out_valid <= take;
      if (take) begin
        if (position == 2'd0) begin
          if (ring_in_data == 8'd0 || ring_in_data == SERVED) begin
            ring_out_data <= SERVED;
          end else begin
            ring_out_data <= ring_in_data - 8'd1;
          end
        end else if (position == 2'd2 && selected && !write_access) begin
          ring_out_data <= reg_read_data;
        end else begin
          ring_out_data <= ring_in_data;
        end
      end
    end
  end

  assign ring_out_valid = out_valid && ring_rst_n;

endmodule
