// ----------------------------------------------------------------------
// reset_xcheck_tb.sv    Four-state reset check from an unknown start
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam realtime HALF_PERIOD = 4.1665ns;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES  = 2;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LAST       = 12'h09C;

  localparam logic [31:0] ID_VALUE     = 32'h5049_5231;
  localparam logic [3:0]  CMD_READOUT  = 4'b0100;
  localparam logic [3:0]  CMD_ZCLEAR   = 4'b1000;
  localparam logic [4:0]  IRQ_READOUT  = 5'b00100;
  localparam logic [4:0]  IRQ_ZCLEAR   = 5'b01000;
  localparam int          WINDOW_BEATS = 4096;
  localparam int          WATCHDOG     = 20000;
  localparam int          ERRORS_SHOWN = 20;

  // ====================================================================
  // Clocks
  // ====================================================================

  // cfg_clk toggles at every rising edge of clk, so its rising edges fall
  // on the odd rising edges of clk, counted from 1.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  int   edge_count = 0;

  always begin
    #(HALF_PERIOD);
    clk = ~clk;
    if (clk) begin
      cfg_clk = ~cfg_clk;
      edge_count++;
    end
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic        rst_n;
  logic        cfg_rst_n;
  logic [31:0] dem_in_tdata;
  logic        dem_in_tvalid;
  logic        dem_in_tlast;
  logic        dem_in_tready;
  logic [31:0] dem_out_tdata;
  logic        dem_out_tvalid;
  logic        dem_out_tlast;
  logic        dem_out_tready;
  logic [15:0] ro_in_tdata;
  logic        ro_in_tvalid;
  logic        ro_in_tlast;
  logic        ro_in_tready;
  logic [15:0] ro_out_tdata;
  logic        ro_out_tvalid;
  logic        ro_out_tlast;
  logic        ro_out_tready;
  logic [11:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [11:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        cfg_irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  arawana_pir dut (.*);

  // ====================================================================
  // Reset timing
  // ====================================================================

  // Each reset input is unknown until the edge that first samples it low,
  // low for its minimum length, then high. Edges count rising edges of clk.
  int core_low_edge = 1;
  int cfg_low_edge  = 1;
  int core_high_edge;
  int cfg_high_edge;
  int release_edge;
  int axi_closed_edge;

  function automatic logic reset_level(input int sample_edge, input int low_edge, input int high_edge);
    if (sample_edge < low_edge)
      return 1'bx;
    return (sample_edge < high_edge) ? 1'b0 : 1'b1;
  endfunction

  // ====================================================================
  // Checks
  // ====================================================================

  int errors = 0;
  int checked_cycles = 0;
  int dem_out_beats = 0;
  int ro_out_beats = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $error("XCHECK FAIL  edge %0d  %s", edge_count, message);
  endtask

  function automatic bit edge_taken(input logic valid, input logic ready);
    return valid === 1'b1 && ready === 1'b1;
  endfunction

  // Control outputs and valid data, from the first cycle after both resets
  task automatic check_outputs();
    if ($isunknown(dem_in_tready))  fail("dem_in_tready unknown");
    if ($isunknown(ro_in_tready))   fail("ro_in_tready unknown");
    if ($isunknown(dem_out_tvalid)) fail("dem_out_tvalid unknown");
    if ($isunknown(ro_out_tvalid))  fail("ro_out_tvalid unknown");
    if ($isunknown(cfg_awready))    fail("cfg_awready unknown");
    if ($isunknown(cfg_wready))     fail("cfg_wready unknown");
    if ($isunknown(cfg_bvalid))     fail("cfg_bvalid unknown");
    if ($isunknown(cfg_arready))    fail("cfg_arready unknown");
    if ($isunknown(cfg_rvalid))     fail("cfg_rvalid unknown");
    if ($isunknown(cfg_irq))        fail("cfg_irq unknown");
    if ($isunknown(scan_out))       fail($sformatf("scan_out unknown (%b)", scan_out));

    if (dem_out_tvalid === 1'b1 && $isunknown({dem_out_tlast, dem_out_tdata}))
      fail($sformatf("dem_out beat unknown (tlast %b, tdata %h)", dem_out_tlast, dem_out_tdata));
    if (ro_out_tvalid === 1'b1 && $isunknown({ro_out_tlast, ro_out_tdata}))
      fail($sformatf("ro_out beat unknown (tlast %b, tdata %h)", ro_out_tlast, ro_out_tdata));
    if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp))
      fail($sformatf("cfg_bresp unknown (%b)", cfg_bresp));
    if (cfg_rvalid === 1'b1 && $isunknown({cfg_rresp, cfg_rdata}))
      fail($sformatf("read response unknown (rresp %b, rdata %h)", cfg_rresp, cfg_rdata));
  endtask

  // Unit group clock gate enables, from the first edge of the core reset
  // on, and open while the registered reset is asserted
  task automatic check_enables(input bit in_reset);
    logic [3:0] enables;
    enables = {dut.sweep_clock_enable, dut.front_clock_enable,
               dut.render_clock_enable, dut.readout_clock_enable};
    if ($isunknown(enables))
      fail($sformatf("clock gate enable unknown (sweep front render readout %b)", enables));
    else if (in_reset && enables !== 4'b1111)
      fail($sformatf("clock gate closed in reset (sweep front render readout %b)", enables));
  endtask

  // Outputs are judged at each falling edge of clk, half a cycle after the
  // rising edge that set them. In reset the chain readies are low from the
  // first clk edge that samples rst_n low to the first that samples it
  // high, and the AXI4-Lite readies from the first cfg_clk edge that
  // samples a reset low.
  always @(negedge clk) begin
    if (edge_count >= core_low_edge)
      check_enables(edge_count < core_high_edge);
    if (edge_count >= core_low_edge && edge_count <= core_high_edge
        && {dem_in_tready, ro_in_tready} !== 2'b00)
      fail($sformatf("chain ready not low in reset (dem %b, ro %b)", dem_in_tready, ro_in_tready));
    if (edge_count >= axi_closed_edge && edge_count < release_edge
        && {cfg_awready, cfg_wready, cfg_arready} !== 3'b000)
      fail($sformatf("AXI4-Lite ready not low in reset (aw %b, w %b, ar %b)",
                     cfg_awready, cfg_wready, cfg_arready));
    if (edge_count >= release_edge) begin
      check_outputs();
      checked_cycles++;
    end
  end

  // Beats leaving to the east
  always @(posedge clk) begin
    if (edge_taken(dem_out_tvalid, dem_out_tready))
      dem_out_beats++;
    if (edge_taken(ro_out_tvalid, ro_out_tready))
      ro_out_beats++;
  end

  // Gated clocks are judged while clk is high, when an unknown latch in
  // the gate shows. The gate opens in the low phase after the first reset
  // edge.
  always @(posedge clk) begin
    #1ns;
    if (edge_count > core_low_edge
        && $isunknown({dut.sweep_clk, dut.front_clk, dut.render_clk, dut.readout_clk}))
      fail($sformatf("gated clock unknown (sweep front render readout %b)",
                     {dut.sweep_clk, dut.front_clk, dut.render_clk, dut.readout_clk}));
  end

  // ====================================================================
  // Drivers
  // ====================================================================

  // Inputs change one nanosecond after the falling edge of clk, after
  // the checks have read the outputs.
  task automatic next_drive();
    @(negedge clk);
    #1ns;
  endtask

  task automatic next_cfg_drive();
    do
      next_drive();
    while (cfg_clk !== 1'b1);
  endtask

  // Configuration writes and reads, one at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done    = 0;
    next_cfg_drive();
    cfg_awaddr  = address;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (edge_taken(cfg_awvalid, cfg_awready))
        address_done = 1;
      if (edge_taken(cfg_wvalid, cfg_wready))
        data_done = 1;
      next_cfg_drive();
      if (address_done) begin
        cfg_awvalid = 1'b0;
        cfg_awaddr  = 'x;
      end
      if (data_done) begin
        cfg_wvalid = 1'b0;
        cfg_wdata  = 'x;
        cfg_wstrb  = 'x;
      end
    end
    do
      @(posedge cfg_clk);
    while (cfg_bvalid !== 1'b1);
    next_cfg_drive();
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    next_cfg_drive();
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (cfg_arready !== 1'b1);
    next_cfg_drive();
    cfg_arvalid = 1'b0;
    cfg_araddr  = 'x;
    cfg_rready  = 1'b1;
    do
      @(posedge cfg_clk);
    while (cfg_rvalid !== 1'b1);
    data = cfg_rdata;
    next_cfg_drive();
    cfg_rready = 1'b0;
  endtask

  // Chain beats from the west neighbour
  task automatic dem_beats(input int count);
    for (int n = 0; n < count; n++) begin
      next_drive();
      dem_in_tdata  = 32'hA500_0000 | n;
      dem_in_tlast  = (n == count - 1);
      dem_in_tvalid = 1'b1;
      do
        @(posedge clk);
      while (dem_in_tready !== 1'b1);
    end
    next_drive();
    dem_in_tvalid = 1'b0;
    dem_in_tdata  = 'x;
    dem_in_tlast  = 'x;
  endtask

  task automatic ro_beats(input int count);
    for (int n = 0; n < count; n++) begin
      next_drive();
      ro_in_tdata  = 16'h0A00 | n;
      ro_in_tlast  = 1'b0;
      ro_in_tvalid = 1'b1;
      do
        @(posedge clk);
      while (ro_in_tready !== 1'b1);
    end
    next_drive();
    ro_in_tvalid = 1'b0;
    ro_in_tdata  = 'x;
    ro_in_tlast  = 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      next_drive();
  endtask

  task automatic wait_irq(input string what);
    int cycles = 0;
    while (cfg_irq !== 1'b1 && cycles < 2 * WINDOW_BEATS) begin
      next_drive();
      cycles++;
    end
    if (cfg_irq !== 1'b1)
      fail({"no interrupt after ", what});
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  // Every input that is not a reset, valid or ready is unknown while
  // nothing qualifies it, so no check can pass on a value that the
  // bench happened to drive.
  initial begin
    logic [31:0] value;

    void'($value$plusargs("core_low_edge=%d", core_low_edge));
    void'($value$plusargs("cfg_low_edge=%d", cfg_low_edge));
    if (core_low_edge < 1 || cfg_low_edge < 1 || cfg_low_edge % 2 != 1)
      $fatal(1, "XCHECK FAIL  reset edges %0d and %0d: cfg_clk rises on odd edges only",
             core_low_edge, cfg_low_edge);
    core_high_edge = core_low_edge + CORE_RESET_CYCLES;
    cfg_high_edge  = cfg_low_edge + 2 * CFG_RESET_CYCLES;
    release_edge   = (core_high_edge > cfg_high_edge) ? core_high_edge : cfg_high_edge;
    axi_closed_edge = (core_low_edge | 1) < cfg_low_edge ? (core_low_edge | 1) : cfg_low_edge;
    $display("XCHECK  rst_n low at clk edges %0d to %0d, cfg_rst_n low at clk edges %0d to %0d, both high from edge %0d",
             core_low_edge, core_high_edge - 1, cfg_low_edge, cfg_high_edge - 2, release_edge);

    // Power-up
    rst_n          = reset_level(1, core_low_edge, core_high_edge);
    cfg_rst_n      = reset_level(1, cfg_low_edge, cfg_high_edge);
    dem_in_tvalid  = 1'b0;
    dem_in_tdata   = 'x;
    dem_in_tlast   = 'x;
    dem_out_tready = 1'b0;
    ro_in_tvalid   = 1'b0;
    ro_in_tdata    = 'x;
    ro_in_tlast    = 'x;
    ro_out_tready  = 1'b0;
    cfg_awvalid    = 1'b0;
    cfg_awaddr     = 'x;
    cfg_wvalid     = 1'b0;
    cfg_wdata      = 'x;
    cfg_wstrb      = 'x;
    cfg_bready     = 1'b0;
    cfg_arvalid    = 1'b0;
    cfg_araddr     = 'x;
    cfg_rready     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;

    // Resets at their minimum lengths. cfg_rst_n changes only after a
    // rising edge of cfg_clk, as its own domain would drive it.
    while (edge_count < release_edge) begin
      next_drive();
      rst_n = reset_level(edge_count + 1, core_low_edge, core_high_edge);
      if (cfg_clk === 1'b1)
        cfg_rst_n = reset_level(edge_count + 2, cfg_low_edge, cfg_high_edge);
    end

    // Idle with every ready of the neighbours low, so a valid that is left
    // unknown cannot be drained
    idle(16);

    // Idle with the neighbours ready
    next_drive();
    dem_out_tready = 1'b1;
    ro_out_tready  = 1'b1;
    idle(16);

    // Every register read once
    for (int address = 0; address <= ADDR_LAST; address += 4) begin
      axi_read(12'(address), value);
      if (address == ADDR_ID && value !== ID_VALUE)
        fail($sformatf("ID reads %h", value));
    end

    // Chain traffic with no pass armed
    fork
      dem_beats(8);
      ro_beats(8);
    join
    idle(8);

    // Interrupts on, then a clear and a readout of the cleared window
    axi_write(ADDR_IRQ_ENABLE, 32'h1F);
    axi_write(ADDR_CONTROL, 32'(CMD_ZCLEAR));
    wait_irq("ZCLEAR");
    axi_read(ADDR_IRQ_STATUS, value);
    if (value !== 32'(IRQ_ZCLEAR))
      fail($sformatf("IRQ_STATUS reads %h after ZCLEAR", value));
    axi_write(ADDR_IRQ_STATUS, 32'h1F);
    axi_write(ADDR_CONTROL, 32'(CMD_READOUT));
    wait_irq("READOUT");
    axi_read(ADDR_IRQ_STATUS, value);
    if (value !== 32'(IRQ_READOUT))
      fail($sformatf("IRQ_STATUS reads %h after READOUT", value));
    axi_write(ADDR_IRQ_STATUS, 32'h1F);
    idle(32);

    if (dem_out_beats != 8 || ro_out_beats != 8 + WINDOW_BEATS)
      fail($sformatf("%0d post beats and %0d readout beats left, expected 8 and %0d",
                     dem_out_beats, ro_out_beats, 8 + WINDOW_BEATS));
    if (checked_cycles == 0)
      fail("no cycle checked");
    if (errors == 0)
      $display("XCHECK PASS  %0d cycles after reset without an unknown control output", checked_cycles);
    else
      $display("XCHECK FAIL  %0d errors in %0d cycles after reset", errors, checked_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG)
      @(posedge clk);
    $fatal(1, "XCHECK FAIL  watchdog after %0d clk cycles", WATCHDOG);
  end

endmodule
