// ----------------------------------------------------------------------
// pir_rsqrt.sv    Reciprocal square root by table
// ----------------------------------------------------------------------

module pir_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [35:0] in_v,
  output logic        out_valid,
  output logic [15:0] out_r,
  output logic [5:0]  out_e
);

  // ====================================================================
  // Table
  // ====================================================================

  function automatic logic [15:0] table_entry(input int mantissa);
    longint unsigned quotient;
    longint unsigned root;
    longint unsigned trial;
    quotient = (64'd1 << 36) / longint'(mantissa);
    root     = 0;
    for (int b = 17; b >= 0; b--) begin
      trial = root | (64'd1 << b);
      if (trial * trial <= quotient)
        root = trial;
    end
    return root[15:0];
  endfunction

  function automatic logic [255:0][15:0] build_table();
    logic [255:0][15:0] entries;
    for (int m = 0; m < 256; m++)
      entries[m] = (m >= 64) ? table_entry(m) : 16'd0;
    return entries;
  endfunction

  localparam logic [255:0][15:0] RSQRT_TABLE = build_table();

  // ====================================================================
  // Stage 1: even normalisation
  // ====================================================================

  // Bits 18 and up are taken in pairs, so the shift is even and the
  // mantissa holds 7 or 8 significant bits.
  logic [3:0] pair;
  logic [7:0] mantissa;
  logic [3:0] pair_q;
  logic [7:0] mantissa_q;
  logic       valid_q;

  always_comb begin
    pair = 4'd0;
    for (int p = 1; p < 9; p++)
      if (in_v[18 + 2*p +: 2] != 2'b00)
        pair = 4'(p);
  end

  always_comb begin
    mantissa = in_v[12 +: 8];
    for (int p = 1; p < 9; p++)
      if (pair == 4'(p))
        mantissa = in_v[12 + 2*p +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else if (enable)
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (enable & in_valid) begin
      pair_q     <= pair;
      mantissa_q <= mantissa;
    end
  end

  // ====================================================================
  // Stage 2: table lookup
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (enable)
      out_valid <= valid_q;
  end

  always_ff @(posedge clk) begin
    if (enable & valid_q) begin
      out_r <= RSQRT_TABLE[mantissa_q];
      out_e <= 6'd24 + {2'b00, pair_q};
    end
  end

endmodule
