// Voxelizer that quantizes points to tile coordinates and keeps those of the packet's reference tile.
module point_voxelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply,          // load the settings word, with a packet's first beat
  input  logic [50:0] settings,       // shift [50:48], origin z [47:32], y [31:16], x [15:0]
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [47:0] in_point,       // z [47:32], y [31:16], x [15:0]
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_keep,
  output logic [29:0] out_point       // x [29:20], y [19:10], z [9:0]
);

  logic [47:0] origin;
  logic [2:0]  shift;

  logic        difference_valid;
  logic        difference_first;
  logic        difference_last;
  logic [16:0] difference_x;
  logic [16:0] difference_y;
  logic [16:0] difference_z;

  logic [15:0] scaled_x;
  logic [15:0] scaled_y;
  logic [15:0] scaled_z;
  logic        scaled_valid;
  logic        scaled_first;
  logic        scaled_last;
  logic        scaled_negative;
  logic [29:0] scaled_point;
  logic [17:0] scaled_tile;

  logic        reference_valid;
  logic [17:0] reference_tile;
  logic        reference_known;
  logic        keep;

  // SETTINGS IN FORCE
  always_ff @(posedge clk) begin
    if (apply) begin
      origin <= settings[47:0];
      shift  <= settings[50:48];
    end
  end

  // DIFFERENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_first <= in_first;
    difference_last  <= in_last;
    difference_x     <= {1'b0, in_point[15:0]} - {1'b0, origin[15:0]};
    difference_y     <= {1'b0, in_point[31:16]} - {1'b0, origin[31:16]};
    difference_z     <= {1'b0, in_point[47:32]} - {1'b0, origin[47:32]};
  end

  // SHIFT
  assign scaled_x = difference_x[15:0] >> shift;
  assign scaled_y = difference_y[15:0] >> shift;
  assign scaled_z = difference_z[15:0] >> shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_first    <= difference_first;
    scaled_last     <= difference_last;
    scaled_negative <= difference_x[16] || difference_y[16] || difference_z[16];
    scaled_point    <= {scaled_x[9:0], scaled_y[9:0], scaled_z[9:0]};
    scaled_tile     <= {scaled_x[15:10], scaled_y[15:10], scaled_z[15:10]};
  end

  // REFERENCE TILE
  assign reference_known = reference_valid && !scaled_first;
  assign keep            = !scaled_negative && (!reference_known || scaled_tile == reference_tile);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
    end else if (scaled_valid) begin
      if (!scaled_negative && !reference_known) begin
        reference_valid <= 1'b1;
      end else if (scaled_first) begin
        reference_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid && !scaled_negative && !reference_known) begin
      reference_tile <= scaled_tile;
    end
  end

  // JUDGED POINT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= scaled_first;
    out_last  <= scaled_last;
    out_keep  <= keep;
    out_point <= scaled_point;
  end

endmodule
