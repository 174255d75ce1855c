// ----------------------------------------------------------------------
// pir_lane.sv    Attribute clamp and shading of one pixel
// ----------------------------------------------------------------------

module pir_lane (
  input  logic               clk,
  input  logic               rst,

  // Stages one and two move only with advance
  input  logic               advance,

  // Pixel from the rasterizer
  input  logic               in_valid,
  input  logic [19:0]        in_z_base,
  input  logic signed [9:0]  in_nx_base,
  input  logic signed [9:0]  in_ny_base,
  input  logic signed [9:0]  in_nz_base,
  input  logic [7:0]         in_q_base,
  input  logic signed [20:0] in_z_offset,
  input  logic signed [10:0] in_nx_offset,
  input  logic signed [10:0] in_ny_offset,
  input  logic signed [10:0] in_nz_offset,
  input  logic signed [8:0]  in_q_offset,
  input  logic [4:0]         in_round,

  // Sun vector, Q1.14
  input  logic signed [15:0] sun_x,
  input  logic signed [15:0] sun_y,
  input  logic signed [15:0] sun_z,

  // Fragment, four cycles after the pixel is taken
  output logic [19:0]        out_depth,
  output logic [11:0]        out_shade
);

  // ====================================================================
  // Stage 1: base plus rounded offset, clamped
  // ====================================================================

  // The offsets arrive as floor(offset / 4096), already saturated to a
  // width at which the clamp gives the same result, plus the rounding
  // increment of ties away from zero.
  logic signed [21:0] z_sum;
  logic signed [11:0] nx_sum;
  logic signed [11:0] ny_sum;
  logic signed [11:0] nz_sum;
  logic signed [9:0]  q_sum;

  assign z_sum  = $signed({2'b00, in_z_base}) + 22'(in_z_offset) + $signed({21'd0, in_round[0]});
  assign nx_sum = 12'(in_nx_base) + 12'(in_nx_offset) + $signed({11'd0, in_round[1]});
  assign ny_sum = 12'(in_ny_base) + 12'(in_ny_offset) + $signed({11'd0, in_round[2]});
  assign nz_sum = 12'(in_nz_base) + 12'(in_nz_offset) + $signed({11'd0, in_round[3]});
  assign q_sum  = $signed({2'b00, in_q_base}) + 10'(in_q_offset) + $signed({9'd0, in_round[4]});

  function automatic logic signed [9:0] clamp_normal(input logic signed [11:0] value);
    if (value < -12'sd256) begin
      return -10'sd256;
    end
    if (value > 12'sd256) begin
      return 10'sd256;
    end
    return value[9:0];
  endfunction

  logic               valid_1;
  logic [19:0]        z_1;
  logic signed [9:0]  nx_1;
  logic signed [9:0]  ny_1;
  logic signed [9:0]  nz_1;
  logic [7:0]         q_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      if (z_sum[21]) begin
        z_1 <= 20'd0;
      end else if (z_sum[20]) begin
        z_1 <= 20'hFFFFF;
      end else begin
        z_1 <= z_sum[19:0];
      end

      nx_1 <= clamp_normal(nx_sum);
      ny_1 <= clamp_normal(ny_sum);
      nz_1 <= clamp_normal(nz_sum);

      if (q_sum[9]) begin
        q_1 <= 8'd0;
      end else if (q_sum[8]) begin
        q_1 <= 8'd255;
      end else begin
        q_1 <= q_sum[7:0];
      end
    end
  end

  // ====================================================================
  // Stage 2: dot product with the sun vector
  // ====================================================================

  logic               valid_2;
  logic [19:0]        z_2;
  logic [7:0]         q_2;
  logic signed [25:0] dot_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  // One sum of the three products, so they share one adder tree. Each
  // product is at most 256 x 32768 in size, so the sum fits 26 bits.
  always_ff @(posedge clk) begin
    if (advance && valid_1) begin
      z_2   <= z_1;
      q_2   <= q_1;
      dot_2 <= nx_1 * sun_x + ny_1 * sun_y + nz_1 * sun_z;
    end
  end

  // ====================================================================
  // Stage 3: lambert factor
  // ====================================================================

  // A negative dot product rounds to zero or below, so only the positive
  // side is rounded.
  logic [11:0] dot_rounded;

  assign dot_rounded = 12'((dot_2 + 26'sd8192) >>> 14);

  logic               valid_3;
  logic [19:0]        z_3;
  logic [7:0]         q_3;
  logic [8:0]         lambert_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= advance && valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_2) begin
      z_3 <= z_2;
      q_3 <= q_2;
      if (dot_2[25]) begin
        lambert_3 <= 9'd0;
      end else if (dot_rounded > 12'd256) begin
        lambert_3 <= 9'd256;
      end else begin
        lambert_3 <= dot_rounded[8:0];
      end
    end
  end

  // ====================================================================
  // Stage 4: shade
  // ====================================================================

  // The product is at most 256 x 255, so the rounded shade stays below
  // the limit of 4095 and needs no clamp.
  logic [16:0] shade_product;

  assign shade_product = lambert_3 * q_3;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      out_depth <= z_3;
      out_shade <= 12'((shade_product + 17'd8) >> 4);
    end
  end

endmodule
