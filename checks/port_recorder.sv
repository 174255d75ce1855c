// ----------------------------------------------------------------------
// port_recorder.sv    Port record of the block for release comparison
// ----------------------------------------------------------------------

module port_recorder (
  input logic        clk,
  input logic        cfg_clk,
  input logic        rst_n,
  input logic        cfg_rst_n,
  input logic [31:0] dem_in_tdata,
  input logic        dem_in_tvalid,
  input logic        dem_in_tlast,
  input logic        dem_in_tready,
  input logic [31:0] dem_out_tdata,
  input logic        dem_out_tvalid,
  input logic        dem_out_tlast,
  input logic        dem_out_tready,
  input logic [15:0] ro_in_tdata,
  input logic        ro_in_tvalid,
  input logic        ro_in_tlast,
  input logic        ro_in_tready,
  input logic [15:0] ro_out_tdata,
  input logic        ro_out_tvalid,
  input logic        ro_out_tlast,
  input logic        ro_out_tready,
  input logic [11:0] cfg_awaddr,
  input logic        cfg_awvalid,
  input logic        cfg_awready,
  input logic [31:0] cfg_wdata,
  input logic [3:0]  cfg_wstrb,
  input logic        cfg_wvalid,
  input logic        cfg_wready,
  input logic [1:0]  cfg_bresp,
  input logic        cfg_bvalid,
  input logic        cfg_bready,
  input logic [11:0] cfg_araddr,
  input logic        cfg_arvalid,
  input logic        cfg_arready,
  input logic [31:0] cfg_rdata,
  input logic [1:0]  cfg_rresp,
  input logic        cfg_rvalid,
  input logic        cfg_rready,
  input logic        cfg_irq,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  // ====================================================================
  // Record file
  // ====================================================================

  string  path;
  int     record    = 0;
  longint edges     = 0;
  longint last_edge = 0;

  initial begin
    if (!$value$plusargs("port_record=%s", path))
      $fatal(1, "port_recorder: no +port_record=FILE given");
    record = $fopen(path, "w");
    if (record == 0)
      $fatal(1, "port_recorder: cannot open %s", path);
    $fdisplay(record, "BEGIN arawana_pir");
  end

  final begin
    if (record != 0) begin
      $fdisplay(record, "END %0d", last_edge);
      $fclose(record);
    end
  end

  always @(posedge clk) edges <= edges + 1;

  // ====================================================================
  // Chained ports
  // ====================================================================

  // Data and last are recorded only with valid, since AXI4-Stream leaves
  // them free in other cycles.
  logic [54:0] chain_in;
  logic [54:0] chain_out;
  logic [54:0] chain_in_prev  = '1;
  logic [54:0] chain_out_prev = '1;
  logic [74:0] other_in;
  logic [74:0] other_in_prev  = '1;
  logic [1:0]  reset_prev     = '1;
  logic        irq_prev       = 1'b0;
  logic [7:0]  scan_prev      = '0;
  bit          started        = 1'b0;
  bit          cfg_started    = 1'b0;

  assign chain_in  = {rst_n, dem_out_tready, ro_out_tready,
                      dem_in_tvalid, dem_in_tvalid & dem_in_tlast, dem_in_tvalid ? dem_in_tdata : 32'h0,
                      ro_in_tvalid, ro_in_tvalid & ro_in_tlast, ro_in_tvalid ? ro_in_tdata : 16'h0};
  assign chain_out = {dem_in_tready, ro_in_tready, 1'b0,
                      dem_out_tvalid, dem_out_tvalid & dem_out_tlast, dem_out_tvalid ? dem_out_tdata : 32'h0,
                      ro_out_tvalid, ro_out_tvalid & ro_out_tlast, ro_out_tvalid ? ro_out_tdata : 16'h0};

  // Other inputs, which tell where the stimulus of two versions parts
  assign other_in = {cfg_rst_n,
                     cfg_awvalid, cfg_awvalid ? cfg_awaddr : 12'h0,
                     cfg_wvalid, cfg_wvalid ? cfg_wdata : 32'h0, cfg_wvalid ? cfg_wstrb : 4'h0,
                     cfg_bready,
                     cfg_arvalid, cfg_arvalid ? cfg_araddr : 12'h0,
                     cfg_rready, scan_en, scan_in};

  // Ports are sampled at the falling edge of clk, where they hold what the
  // next rising edge takes. cfg_clk is low there exactly when that edge is
  // also a cfg_clk edge.
  always @(negedge clk) begin
    longint e;
    e = edges + 1;
    last_edge = e;

    if (!started || chain_in != chain_in_prev || chain_out != chain_out_prev)
      $fdisplay(record, "C %0d %014h %014h", e, chain_in, chain_out);
    chain_in_prev  = chain_in;
    chain_out_prev = chain_out;

    if (!started || other_in != other_in_prev)
      $fdisplay(record, "A %0d %019h", e, other_in);
    other_in_prev = other_in;

    if (!started || scan_out != scan_prev)
      $fdisplay(record, "S %0d %02h", e, scan_out);
    scan_prev = scan_out;
    started   = 1'b1;

    // Configuration port
    if (!cfg_clk) begin
      if (!cfg_started || {rst_n, cfg_rst_n} != reset_prev)
        $fdisplay(record, "R %0d %0d %0d", e, rst_n, cfg_rst_n);
      reset_prev = {rst_n, cfg_rst_n};

      if (cfg_awvalid && cfg_awready)
        $fdisplay(record, "AW %0d %03h", e, cfg_awaddr);
      if (cfg_wvalid && cfg_wready)
        $fdisplay(record, "W %0d %08h %01h", e, cfg_wdata, cfg_wstrb);
      if (cfg_bvalid && cfg_bready)
        $fdisplay(record, "B %0d %0d", e, cfg_bresp);
      if (cfg_arvalid && cfg_arready)
        $fdisplay(record, "AR %0d %03h", e, cfg_araddr);
      if (cfg_rvalid && cfg_rready)
        $fdisplay(record, "RD %0d %08h %0d", e, cfg_rdata, cfg_rresp);

      if (!cfg_started || cfg_irq != irq_prev)
        $fdisplay(record, "I %0d %0d", e, cfg_irq);
      irq_prev    = cfg_irq;
      cfg_started = 1'b1;
    end
  end

endmodule

bind arawana_pir port_recorder recorder (.*);
