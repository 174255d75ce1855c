// ----------------------------------------------------------------------
// arawana_pir_tb.sv    Self-checking top-level testbench of the renderer
// ----------------------------------------------------------------------

module arawana_pir_tb;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_CHAIN_POS   = 12'h014;
  localparam logic [11:0] ADDR_REGION_X0   = 12'h020;
  localparam logic [11:0] ADDR_REGION_Y0   = 12'h024;
  localparam logic [11:0] ADDR_REGION_W    = 12'h028;
  localparam logic [11:0] ADDR_REGION_H    = 12'h02C;
  localparam logic [11:0] ADDR_DEM_ROWS    = 12'h030;
  localparam logic [11:0] ADDR_SWEEP_DIR   = 12'h034;
  localparam logic [11:0] ADDR_SUN_TAN     = 12'h038;
  localparam logic [11:0] ADDR_POSE_R00    = 12'h040;
  localparam logic [11:0] ADDR_POSE_TX     = 12'h064;
  localparam logic [11:0] ADDR_FOCAL       = 12'h070;
  localparam logic [11:0] ADDR_ZNEAR       = 12'h07C;
  localparam logic [11:0] ADDR_SUN_X       = 12'h080;
  localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h090;
  localparam logic [11:0] ADDR_TRIANGLES   = 12'h098;
  localparam logic [11:0] ADDR_FRAG_PEAK   = 12'h09C;

  localparam logic [31:0] ID_VALUE = 32'h5049_5231;

  // Fragments shaded in one cycle at most (4.3)
  localparam int SHADING_LANES = 2;

  // Commands
  localparam logic [3:0] CMD_SWEEP   = 4'b0001;
  localparam logic [3:0] CMD_RENDER  = 4'b0010;
  localparam logic [3:0] CMD_READOUT = 4'b0100;
  localparam logic [3:0] CMD_ZCLEAR  = 4'b1000;

  // IRQ_STATUS bits
  localparam logic [4:0] IRQ_SWEEP   = 5'b00001;
  localparam logic [4:0] IRQ_RENDER  = 5'b00010;
  localparam logic [4:0] IRQ_READOUT = 5'b00100;
  localparam logic [4:0] IRQ_ZCLEAR  = 5'b01000;
  localparam logic [4:0] IRQ_ERROR   = 5'b10000;
  localparam logic [4:0] IRQ_ALL     = 5'b11111;

  // STATUS bits
  localparam int ST_RENDER_BUSY  = 1;
  localparam int ST_ROOM         = 4;
  localparam int ST_OVERRUN      = 8;
  localparam int ST_REGION_ERR   = 9;
  localparam int ST_CMD_ERR      = 10;
  localparam int ST_CHAIN_ERR    = 11;

  localparam logic [31:0] STATUS_BUSY_MASK  = 32'h0000_000F;
  localparam logic [31:0] STATUS_ERROR_MASK = 32'h0000_0F00;

  // Post word flags
  localparam int POST_ROW_START   = 24;
  localparam int POST_FRAME_START = 25;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // ====================================================================
  // Clocks
  // ====================================================================

  real     period_ns    = 8.333;
  real     drive_skew   = 0.1;
  logic    clk          = 1'b0;
  logic    cfg_clk      = 1'b0;
  longint  cyc          = 0;
  realtime tick_time    = 0.0;
  event    clk_tick;
  event    cfg_tick;

  // cfg_clk toggles on every rising edge of clk, so it rises on the even ones.
  // The bench drives its inputs at a tick shortly after each rising edge:
  // a drive made in the time step of the edge can reach the flip-flops of that
  // same edge in Verilator.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cyc     = cyc + 1;
      cfg_clk = (cyc % 2 == 0);
      clk     = 1'b1;
      #(drive_skew);
      tick_time = $realtime;
      -> clk_tick;
      if (cyc % 2 == 0) -> cfg_tick;
      #(period_ns / 2.0 - drive_skew);
      clk     = 1'b0;
    end
  end

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        rst_n          = 1'b0;
  logic        cfg_rst_n      = 1'b0;

  logic [31:0] dem_in_tdata   = '0;
  logic        dem_in_tvalid  = 1'b0;
  logic        dem_in_tlast   = 1'b0;
  logic        dem_in_tready;
  logic [31:0] dem_out_tdata;
  logic        dem_out_tvalid;
  logic        dem_out_tlast;
  logic        dem_out_tready = 1'b1;

  logic [15:0] ro_in_tdata    = '0;
  logic        ro_in_tvalid   = 1'b0;
  logic        ro_in_tlast    = 1'b0;
  logic        ro_in_tready;
  logic [15:0] ro_out_tdata;
  logic        ro_out_tvalid;
  logic        ro_out_tlast;
  logic        ro_out_tready  = 1'b1;

  logic [11:0] cfg_awaddr     = '0;
  logic        cfg_awvalid    = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata      = '0;
  logic [3:0]  cfg_wstrb      = '0;
  logic        cfg_wvalid     = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready     = 1'b1;
  logic [11:0] cfg_araddr     = '0;
  logic        cfg_arvalid    = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready     = 1'b1;
  logic        cfg_irq;

  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  arawana_pir dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .dem_in_tdata   (dem_in_tdata),
    .dem_in_tvalid  (dem_in_tvalid),
    .dem_in_tlast   (dem_in_tlast),
    .dem_in_tready  (dem_in_tready),
    .dem_out_tdata  (dem_out_tdata),
    .dem_out_tvalid (dem_out_tvalid),
    .dem_out_tlast  (dem_out_tlast),
    .dem_out_tready (dem_out_tready),
    .ro_in_tdata    (ro_in_tdata),
    .ro_in_tvalid   (ro_in_tvalid),
    .ro_in_tlast    (ro_in_tlast),
    .ro_in_tready   (ro_in_tready),
    .ro_out_tdata   (ro_out_tdata),
    .ro_out_tvalid  (ro_out_tvalid),
    .ro_out_tlast   (ro_out_tlast),
    .ro_out_tready  (ro_out_tready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_irq        (cfg_irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Run control
  // ====================================================================

  string  test_name     = "workload";
  string  phase         = "start";
  int     errors        = 0;
  int     repeated      = 0;
  int     max_errors    = 10;
  longint cycle_limit   = 200000;
  int unsigned rng_state = 32'h1234_5678;

  function automatic void end_run();
    if (repeated != 0)
      $display("%0d more failures of checks already shown", repeated);
    if (errors == 0 && repeated == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED test=%s cycle=%0d phase=\"%s\": %s", test_name, cyc, phase, message);
    if (errors >= max_errors) begin
      $display("stopping after %0d failed checks", errors);
      end_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cyc, test_name, message);
  endfunction

  // xorshift, so that every run repeats whatever the simulator seeds
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cyc >= cycle_limit) begin
      errors++;
      $display("CHECK FAILED test=%s cycle=%0d phase=\"%s\": watchdog, run exceeded %0d cycles",
               test_name, cyc, phase, cycle_limit);
      end_run();
    end
  end

  `include "pir_tb_monitor.svh"
  `include "pir_tb_tasks.svh"
  `include "pir_tb_tests.svh"

  // ====================================================================
  // Test selection
  // ====================================================================

  // Each run has its own process, which keeps the compiled bench small.
  function automatic bit selected(string name);
    string requested;
    requested = "workload";
    void'($value$plusargs("test=%s", requested));
    return requested == name;
  endfunction

  task automatic finish_test();
    $display("FIGURE cycles %0d", cyc);
    end_run();
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_axi  = $test$plusargs("trace_axi");
    trace_poll = $test$plusargs("trace_poll");
    if ($value$plusargs("seed=%d", seed))
      rng_state = (seed == 0) ? 32'h1234_5678 : seed;
    cycle_limit = test_cycle_limit(test_name);
    $display("test %s, clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, period_ns, 2.0 * period_ns);
    if (!(test_name inside {"workload", "reset_core", "reset_cfg", "reset_both", "chains", "overrun", "narrow",
                            "quads", "peak", "conflicts", "reverse", "readout_chain"})) begin
      fail($sformatf("unknown test name %s", test_name));
      end_run();
    end
  end

  initial if (selected("workload"))      begin test_workload();                finish_test(); end
  initial if (selected("reset_core"))    begin test_reset_core();              finish_test(); end
  initial if (selected("reset_cfg"))     begin test_reset_cfg();               finish_test(); end
  initial if (selected("reset_both"))    begin test_reset_both();              finish_test(); end
  initial if (selected("chains"))        begin test_chains();                  finish_test(); end
  initial if (selected("overrun"))       begin test_overrun();                 finish_test(); end
  initial if (selected("narrow"))        begin test_narrow();                  finish_test(); end
  initial if (selected("quads"))         begin test_single_frame("quads");     finish_test(); end
  initial if (selected("peak"))          begin test_peak();                    finish_test(); end
  initial if (selected("conflicts"))     begin test_conflicts();               finish_test(); end
  initial if (selected("reverse"))       begin test_reverse();                 finish_test(); end
  initial if (selected("readout_chain")) begin test_readout_chain();           finish_test(); end

endmodule
