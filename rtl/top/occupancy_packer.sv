// Packer of one engine's occupancy bytes into 32-bit beats behind the tile's header.
module occupancy_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  input  logic        header_write,
  input  logic [28:0] header_data,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [3:0]  beat_keep,
  output logic        beat_last,
  output logic        beat_user,
  input  logic        beat_taken
);

  logic        gated_clk;
  logic        clock_enable;

  logic        record_valid;
  logic [28:0] record_data;
  logic        in_payload;     // header sent, last payload beat not yet formed
  logic [1:0]  fill;
  logic [23:0] partial;
  logic        completes;
  logic        byte_accept;
  logic        load_header;
  logic        load_payload;
  logic [31:0] payload_data;
  logic [3:0]  payload_keep;

  // CLOCK GATE
  assign clock_enable = !rst_n || in_valid || beat_valid || header_write || record_valid;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // HANDSHAKES
  // A byte that completes a beat waits for an empty beat register, and for the
  // header so that the header always leads its tile.
  assign completes    = fill == 2'd3 || in_last;
  assign in_ready     = !completes || (in_payload && !beat_valid);
  assign byte_accept  = in_valid && in_ready;
  assign load_header  = record_valid && !in_payload && !beat_valid;
  assign load_payload = byte_accept && completes;

  // HEADER RECORD
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (header_write) begin
      record_valid <= 1'b1;
    end else if (load_header) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_write) begin
      record_data <= header_data;
    end
  end

  // BYTE ASSEMBLY
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (byte_accept) begin
      fill <= completes ? 2'd0 : fill + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (byte_accept && !completes) begin
      case (fill)
        2'd0:    partial[7:0]   <= in_data;
        2'd1:    partial[15:8]  <= in_data;
        default: partial[23:16] <= in_data;
      endcase
    end
  end

  assign payload_data[7:0]   = (fill == 2'd0) ? in_data : partial[7:0];
  assign payload_data[15:8]  = (fill == 2'd1) ? in_data : (fill > 2'd1) ? partial[15:8] : 8'd0;
  assign payload_data[23:16] = (fill == 2'd2) ? in_data : (fill > 2'd2) ? partial[23:16] : 8'd0;
  assign payload_data[31:24] = (fill == 2'd3) ? in_data : 8'd0;
  assign payload_keep        = {fill == 2'd3, fill >= 2'd2, fill != 2'd0, 1'b1};

  // BEAT REGISTER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      in_payload <= 1'b0;
    end else begin
      if (load_header || load_payload) begin
        beat_valid <= 1'b1;
      end else if (beat_taken) begin
        beat_valid <= 1'b0;
      end
      if (load_header) begin
        in_payload <= 1'b1;
      end else if (load_payload && in_last) begin
        in_payload <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_header) begin
      beat_data <= {3'd0, record_data};
      beat_keep <= 4'b1111;
      beat_last <= 1'b0;
      beat_user <= 1'b1;
    end else if (load_payload) begin
      beat_data <= payload_data;
      beat_keep <= payload_keep;
      beat_last <= in_last;
      beat_user <= 1'b0;
    end
  end

endmodule
