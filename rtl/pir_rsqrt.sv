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

  // A mantissa below 64 never occurs, so its entry repeats that of m + 64
  // and the table need not decode bit 6 below 128.
  function automatic logic [255:0][15:0] build_table();
    logic [255:0][15:0] entries;
    for (int m = 0; m < 256; m++)
      entries[m] = table_entry((m < 64) ? m + 64 : m);
    return entries;
  endfunction

  localparam logic [255:0][15:0] RSQRT_TABLE = build_table();

  // ====================================================================
  // Even normalisation and table lookup
  // ====================================================================

  // Bits 18 and up are taken in pairs, so the shift is even and the
  // mantissa holds 7 or 8 significant bits.
  logic [3:0] pair;
  logic [7:0] mantissa;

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
      out_valid <= 1'b0;
    else if (enable)
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (enable & in_valid) begin
      out_r <= RSQRT_TABLE[mantissa];
      out_e <= 6'd24 + {2'b00, pair};
    end
  end

endmodule
