// ----------------------------------------------------------------------
// pir_recip_shared.sv    Reciprocal on one multiplier over three steps
// ----------------------------------------------------------------------

module pir_recip_shared #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [3:0]       step,
  input  logic [WIDTH-1:0] divisor,
  output logic [15:0]      reciprocal,
  output logic [4:0]       exponent
);

  // The steps of one divisor must come in consecutive enabled cycles, and
  // the next divisor no earlier than the last step, because every register
  // below serves one divisor for three steps. A zero divisor gives a
  // meaningless result, which callers discard.
  localparam int STEPS = $clog2(WIDTH);

  // Seed table
  function automatic logic [63:0][15:0] recip_table();
    for (int k = 0; k < 64; k++) begin
      recip_table[k] = 16'((1 << 21) / (64 + k));
    end
  endfunction

  localparam logic [63:0][15:0] RECIP_TABLE = recip_table();

  // ====================================================================
  // Step 0: normalize, seed lookup
  // ====================================================================

  logic [WIDTH-1:0] normalized [STEPS+1];
  logic [STEPS-1:0] leading_zeros;

  assign normalized[0] = divisor;

  for (genvar level = 0; level < STEPS; level++) begin : normalize
    localparam int SPAN = 1 << (STEPS - 1 - level);

    assign leading_zeros[STEPS-1-level] = normalized[level][WIDTH-1 -: SPAN] == '0;
    assign normalized[level+1]          = leading_zeros[STEPS-1-level] ? normalized[level] << SPAN : normalized[level];
  end

  // The leading one of a nonzero divisor is not stored
  logic [14:0] mantissa;
  logic [15:0] seed;
  logic [4:0]  divisor_exponent;

  always_ff @(posedge clk) begin
    if (enable & step[0]) begin
      mantissa         <= normalized[STEPS][WIDTH-2 -: 15];
      seed             <= RECIP_TABLE[normalized[STEPS][WIDTH-2 -: 6]];
      divisor_exponent <= 5'(WIDTH - 1) - 5'(leading_zeros);
    end
  end

  // ====================================================================
  // Steps 1 to 3: seed times mantissa, error high, error low
  // ====================================================================

  // Only the low 25 bits of m * r0 are kept. The product lies within
  // 2**24 of 2**30, so those bits read as signed give m * r0 - 2**30.
  logic signed [16:0] seed_signed;
  logic signed [16:0] operand;
  logic signed [29:0] product;
  logic [24:0]        error;
  logic signed [29:0] partial_high;

  assign seed_signed = {1'b0, seed};

  always_comb begin
    if (step[1])
      operand = {2'b01, mantissa};
    else if (step[2])
      operand = 17'(signed'(error[24:12]));
    else
      operand = {5'd0, error[11:0]};
  end

  assign product = seed_signed * operand;

  always_ff @(posedge clk) begin
    if (enable & step[1])
      error <= product[24:0];
    if (enable & step[2])
      partial_high <= product;
  end

  // ====================================================================
  // Step 3: Newton correction
  // ====================================================================

  // r = r0 - ceil(r0 * error / 2**30), which equals the floor of
  // r0 * (2**31 - m * r0) / 2**30 without forming the 47-bit product.
  localparam logic signed [40:0] CEILING = 41'((1 << 30) - 1);

  logic signed [40:0] correction;

  assign correction = (41'(partial_high) <<< 12) + 41'(signed'({1'b0, product[27:0]})) + CEILING;

  always_ff @(posedge clk) begin
    if (enable & step[3]) begin
      reciprocal <= seed - 16'(correction >>> 30);
      exponent   <= divisor_exponent;
    end
  end

endmodule
