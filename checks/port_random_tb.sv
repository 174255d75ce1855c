// ----------------------------------------------------------------------
// port_random_tb.sv    Random command sequences at the block's ports
// ----------------------------------------------------------------------

module port_random_tb;

  // ====================================================================
  // Clocks
  // ====================================================================

  // cfg_clk rises on every second rising edge of clk, and inputs change
  // a short skew after each rising edge, as in the self-checking bench.
  real     period_ns  = 8.333;
  real     drive_skew = 0.1;
  logic    clk        = 1'b0;
  logic    cfg_clk    = 1'b0;
  longint  cyc        = 0;
  event    clk_tick;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cyc     = cyc + 1;
      cfg_clk = (cyc % 2 == 0);
      clk     = 1'b1;
      #(drive_skew);
      -> clk_tick;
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

  arawana_pir dut (.*);

  // ====================================================================
  // Random numbers
  // ====================================================================

  // xorshift, so that a seed gives the same sequence in every simulator
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned random32();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned below(int unsigned bound);
    return random32() % bound;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return below(one_in) == 0;
  endfunction

  // ====================================================================
  // Handshakes taken at each edge
  // ====================================================================

  bit dem_taken;
  bit ro_taken;
  bit aw_taken;
  bit w_taken;
  bit ar_taken;

  always @(posedge clk) begin
    dem_taken = dem_in_tvalid && dem_in_tready;
    ro_taken  = ro_in_tvalid && ro_in_tready;
  end

  always @(posedge cfg_clk) begin
    aw_taken = cfg_awvalid && cfg_awready;
    w_taken  = cfg_wvalid && cfg_wready;
    ar_taken = cfg_arvalid && cfg_arready;
  end

  // ====================================================================
  // Register writes
  // ====================================================================

  // Addresses with the values that make a pass do work: small regions,
  // rows that match the post stream, poses and a sun in range.
  function automatic void register_write(output logic [11:0] address, output logic [31:0] data);
    case (below(16))
      0, 1, 2: begin
        address = 12'h004;
        data    = 32'(4'b0001 << below(4));
      end
      3:       begin address = 12'h00C; data = 32'h1F; end
      4:       begin address = 12'h010; data = random32() & 32'h1F; end
      5:       begin address = 12'h014; data = below(4); end
      6:       begin address = 12'h020 + 12'(4 * below(2)); data = below(4); end
      7:       begin address = 12'h028 + 12'(4 * below(2)); data = 1 + below(12); end
      8:       begin address = 12'h030; data = 1 + below(16); end
      9:       begin address = 12'h034 + 12'(4 * below(2)); data = random32() & 32'h1FF; end
      10, 11:  begin address = 12'h040 + 12'(4 * below(9)); data = 32'(signed'(16'(random32()))) >>> 1; end
      12:      begin address = 12'h064 + 12'(4 * below(3)); data = random32() & 32'h7FFF; end
      13:      begin address = 12'h070 + 12'(4 * below(4)); data = random32() & 32'h3FFF; end
      14:      begin address = 12'h080 + 12'(4 * below(3)); data = random32() & 32'h7FFF; end
      default: begin address = 12'(4 * below(1024)); data = random32(); end
    endcase
  endfunction

  // ====================================================================
  // Sequence
  // ====================================================================

  longint cycles = 100000;
  int     posts_in_row = 4;
  int     post_column  = 0;
  bit     toggle_scan  = 1'b0;
  int     core_reset_left = 0;
  int     cfg_reset_left  = 0;

  task automatic drive_cycle();
    logic [11:0] address;
    logic [31:0] data;

    // Resets, rare and of random length
    if (core_reset_left > 0) begin
      core_reset_left--;
    end else if (chance(40000)) begin
      core_reset_left = 2 + below(20);
    end
    rst_n <= (core_reset_left == 0);

    // Chained inputs: a beat is held until it is taken
    if (!dem_in_tvalid || dem_taken) begin
      dem_in_tvalid <= !chance(4);
      if (chance(3000)) begin
        posts_in_row = 1 + below(12);
        post_column  = 0;
        dem_in_tdata <= {6'(random32()), 2'b11, 8'(random32()), 16'(random32())};
      end else begin
        post_column = (post_column + 1) % posts_in_row;
        dem_in_tdata <= {6'(random32()), 1'b0, post_column == 0, 8'(random32()), 16'(random32())};
      end
      dem_in_tlast <= chance(5000);
    end
    if (!ro_in_tvalid || ro_taken) begin
      ro_in_tvalid <= chance(8);
      ro_in_tdata  <= 16'(random32());
      ro_in_tlast  <= chance(300);
    end
    dem_out_tready <= !chance(200);
    ro_out_tready  <= !chance(200);

    if (toggle_scan && chance(64))
      scan_en <= !scan_en;
    scan_in <= 8'(random32());

    // Configuration port, on cfg_clk edges only
    if (cyc % 2 == 0) begin
      if (cfg_reset_left > 0) begin
        cfg_reset_left--;
      end else if (chance(20000)) begin
        cfg_reset_left = 1 + below(10);
      end
      cfg_rst_n <= (cfg_reset_left == 0);

      if (cfg_awvalid && aw_taken)
        cfg_awvalid <= 1'b0;
      if (cfg_wvalid && w_taken)
        cfg_wvalid <= 1'b0;
      if (!cfg_awvalid && !cfg_wvalid && chance(12)) begin
        register_write(address, data);
        cfg_awaddr  <= address;
        cfg_wdata   <= data;
        cfg_wstrb   <= chance(8) ? 4'(random32()) : 4'hF;
        cfg_awvalid <= 1'b1;
        cfg_wvalid  <= 1'b1;
      end
      if (cfg_arvalid && ar_taken)
        cfg_arvalid <= 1'b0;
      if (!cfg_arvalid && chance(6)) begin
        cfg_araddr  <= chance(2) ? 12'h008 : 12'(4 * below(40));
        cfg_arvalid <= 1'b1;
      end
      cfg_bready <= !chance(6);
      cfg_rready <= !chance(6);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      state = (seed == 0) ? 32'h1234_5678 : seed;
    void'($value$plusargs("cycles=%d", cycles));
    toggle_scan = $test$plusargs("toggle_scan");
    $display("random sequence, seed %0d, %0d cycles, scan_en %s", seed, cycles, toggle_scan ? "toggled" : "held at 0");

    // Both resets together, as every record needs
    repeat (8) @(clk_tick);
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;

    while (cyc < cycles) begin
      @(clk_tick);
      drive_cycle();
    end
    $display("SEQUENCE DONE");
    $display("%0d cycles", cyc);
    $finish;
  end

endmodule
