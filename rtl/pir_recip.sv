// ----------------------------------------------------------------------
// pir_recip.sv    Reciprocal by table and one Newton step
// ----------------------------------------------------------------------

module pir_recip #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] divisor,
  output logic [15:0]      reciprocal,
  output logic [4:0]       exponent
);

  // Results appear LATENCY enabled cycles after the divisor. A zero
  // divisor gives a meaningless result, which callers discard.
  localparam int LATENCY = 4;
  localparam int STEPS   = $clog2(WIDTH);

  // Seed table
  function automatic logic [63:0][15:0] recip_table();
    for (int k = 0; k < 64; k++) begin
      recip_table[k] = 16'((1 << 21) / (64 + k));
    end
  endfunction

  localparam logic [63:0][15:0] RECIP_TABLE = recip_table();

  // ====================================================================
  // Stage 1: normalize, seed lookup
  // ====================================================================

  logic [WIDTH-1:0] normalized [STEPS+1];
  logic [STEPS-1:0] leading_zeros;

  assign normalized[0] = divisor;

  for (genvar level = 0; level < STEPS; level++) begin : normalize
    localparam int STEP = 1 << (STEPS - 1 - level);

    assign leading_zeros[STEPS-1-level] = normalized[level][WIDTH-1 -: STEP] == '0;
    assign normalized[level+1]          = leading_zeros[STEPS-1-level] ? normalized[level] << STEP : normalized[level];
  end

  logic [15:0] mantissa;
  logic [4:0]  exponent_1;
  logic [15:0] mantissa_1;
  logic [15:0] seed_1;

  assign mantissa = normalized[STEPS][WIDTH-1 -: 16];

  always_ff @(posedge clk) begin
    if (enable) begin
      mantissa_1 <= mantissa;
      seed_1     <= RECIP_TABLE[mantissa[14:9]];
      exponent_1 <= 5'(WIDTH - 1) - 5'(leading_zeros);
    end
  end

  // ====================================================================
  // Stage 2: mantissa times seed
  // ====================================================================

  // Only the low 25 bits of m * r0 are kept. The product lies within
  // 2**24 of 2**30, so those bits read as signed give m * r0 - 2**30.
  logic [24:0] error_2;
  logic [15:0] seed_2;
  logic [4:0]  exponent_2;

  always_ff @(posedge clk) begin
    if (enable) begin
      error_2    <= 25'(mantissa_1 * seed_1);
      seed_2     <= seed_1;
      exponent_2 <= exponent_1;
    end
  end

  // ====================================================================
  // Stage 3: seed times error, two partial products
  // ====================================================================

  logic signed [12:0] error_high;
  logic signed [16:0] seed_signed;
  logic signed [29:0] partial_high_3;
  logic        [27:0] partial_low_3;
  logic        [15:0] seed_3;
  logic        [4:0]  exponent_3;

  assign error_high  = error_2[24:12];
  assign seed_signed = {1'b0, seed_2};

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_high_3 <= 30'(error_high * seed_signed);
      partial_low_3  <= error_2[11:0] * seed_2;
      seed_3         <= seed_2;
      exponent_3     <= exponent_2;
    end
  end

  // ====================================================================
  // Stage 4: Newton correction
  // ====================================================================

  // r = r0 - ceil(r0 * error / 2**30), which equals the floor of
  // r0 * (2**31 - m * r0) / 2**30 without forming the 47-bit product.
  localparam logic signed [40:0] CEILING = 41'((1 << 30) - 1);

  logic signed [40:0] correction;

  assign correction = (41'(partial_high_3) <<< 12) + 41'(signed'({1'b0, partial_low_3})) + CEILING;

  always_ff @(posedge clk) begin
    if (enable) begin
      reciprocal <= seed_3 - 16'(correction >>> 30);
      exponent   <= exponent_3;
    end
  end

endmodule
