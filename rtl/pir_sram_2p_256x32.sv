// ----------------------------------------------------------------------
// pir_sram_2p_256x32.sv    Wrapper of the 256x32 two-port SRAM
// ----------------------------------------------------------------------

module pir_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rdata,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wdata
);

  logic [31:0] macro_dout;
  logic        read_pending;

  // Kit macro, port A reads and port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Read data register at the pins
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
    if (read_pending)
      rdata <= macro_dout;
  end

endmodule
