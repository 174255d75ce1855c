// ----------------------------------------------------------------------
// pir_reset_sync.sv    Reset register at the south edge
// ----------------------------------------------------------------------

module pir_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // Registered once, distributed active high
  always_ff @(posedge clk)
    reset <= ~reset_n;

endmodule
