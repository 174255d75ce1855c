// ----------------------------------------------------------------------
// pir_clock_gate.sv    Wrapper of the sg13g2_slgcp_1 clock gate
// ----------------------------------------------------------------------

module pir_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Latch-based gate cell
  sg13g2_slgcp_1 gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
