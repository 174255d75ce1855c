// ----------------------------------------------------------------------
// pir_recip_serial.sv    Reciprocal on one multiplier over two cycles
// ----------------------------------------------------------------------

module pir_recip_serial #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             start,
  input  logic [WIDTH-1:0] divisor,
  output logic [15:0]      reciprocal,
  output logic [4:0]       exponent,
  output logic [WIDTH-1:0] power
);

  // The divisor is taken in an enabled cycle with start high, and start
  // alternates from one enabled cycle to the next. The result loads in
  // the second start cycle after that and holds for two enabled cycles.
  // A zero divisor gives a meaningless result, which callers discard.
  localparam int STEPS = $clog2(WIDTH);

  // Seed table
  function automatic logic [63:0][15:0] recip_table();
    for (int k = 0; k < 64; k++) begin
      recip_table[k] = 16'((1 << 21) / (64 + k));
    end
  endfunction

  localparam logic [63:0][15:0] RECIP_TABLE = recip_table();

  // ====================================================================
  // Normalize, seed lookup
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
  logic [15:0] mantissa_1;
  logic [15:0] seed_1;
  logic [4:0]  exponent_1;

  assign mantissa = normalized[STEPS][WIDTH-1 -: 16];

  always_ff @(posedge clk) begin
    if (enable && start) begin
      mantissa_1 <= mantissa;
      seed_1     <= RECIP_TABLE[mantissa[14:9]];
      exponent_1 <= 5'(WIDTH - 1) - 5'(leading_zeros);
    end
  end

  // ====================================================================
  // Shared multiplier
  // ====================================================================

  // The seed times the mantissa gives the error in the cycle after the
  // lookup, and the seed times the error gives the correction in the
  // cycle after that. Only the low 25 bits of m * r0 are kept. The
  // product lies within 2**24 of 2**30, so those bits read as signed
  // give m * r0 - 2**30.
  logic signed [24:0] error_2;
  logic signed [24:0] factor;
  logic signed [16:0] seed_signed;
  logic signed [41:0] product;

  assign seed_signed = {1'b0, seed_1};
  assign factor      = start ? error_2 : {9'b0, mantissa_1};
  assign product     = factor * seed_signed;

  always_ff @(posedge clk) begin
    if (enable && !start) begin
      error_2 <= product[24:0];
    end
  end

  // ====================================================================
  // Newton correction
  // ====================================================================

  // r = r0 - ceil(r0 * error / 2**30), which equals the floor of
  // r0 * (2**31 - m * r0) / 2**30. The exponent also loads as a power
  // of two, so that a caller can place its rounding bias without a
  // decoder.
  localparam logic signed [41:0] CEILING = 42'((1 << 30) - 1);

  logic signed [41:0] correction;

  assign correction = product + CEILING;

  always_ff @(posedge clk) begin
    if (enable && start) begin
      reciprocal <= seed_1 - 16'(correction >>> 30);
      exponent   <= exponent_1;
      power      <= WIDTH'(1) << exponent_1;
    end
  end

endmodule
