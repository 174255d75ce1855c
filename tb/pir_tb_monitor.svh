// ----------------------------------------------------------------------
// pir_tb_monitor.svh    Port sampling, scoreboards and stream drivers
// ----------------------------------------------------------------------

  // ====================================================================
  // Sampling
  // ====================================================================

  // Every port is sampled at the falling edge of clk. The values are then the
  // ones that the next rising edge (number cyc + 1) takes, because the bench
  // drives only at the tick just after each rising edge.

  bit          checks_armed     = 1'b0;
  logic [7:0]  rst_hist         = '0;
  logic [7:0]  cfg_rst_hist     = '0;
  longint      core_block_until = NEVER;
  longint      cfg_block_until  = NEVER;
  bit          core_block_on    = 1'b0;
  bit          cfg_block_on     = 1'b0;
  longint      core_block_from  = -1;
  longint      cfg_block_from   = -1;
  longint      discard_edge     = -1;
  longint      rst_first_low    = -1;
  longint      cfg_rst_first_low = -1;

  // ====================================================================
  // Chain scoreboards (0 post chain, 1 readout chain)
  // ====================================================================

  typedef struct packed {
    logic [63:0] accept_edge;
    logic        excused;
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    logic [63:0] edge_no;
    logic [31:0] windows_before;
    logic        last;
    logic [15:0] data;
  } own_beat_t;

  beat_t       flight                   [2][$];
  bit          stall_flag               [2] = '{1'b0, 1'b0};
  bit          prev_out_valid           [2] = '{1'b0, 1'b0};
  bit          prev_out_ready           [2] = '{1'b0, 1'b0};
  logic [31:0] prev_out_data            [2] = '{32'h0, 32'h0};
  bit          prev_out_last            [2] = '{1'b0, 1'b0};
  int          east_low_age             [2] = '{0, 0};
  longint      beats_in                 [2] = '{0, 0};
  longint      beats_out                [2] = '{0, 0};
  longint      last_west_accept         [2] = '{-1, -1};
  longint      first_accept_after_reset [2] = '{-1, -1};
  bit          strict_ready             [2] = '{1'b0, 1'b0};
  string       chain_name               [2] = '{"post chain", "readout chain"};

  own_beat_t   own_beats[$];
  bit          own_allowed         = 1'b0;
  longint      upstream_windows    = 0;
  longint      upstream_tlast_edge = -1;

  function automatic void chain_step(int ch, longint e,
                                     bit in_valid, bit in_ready, logic [31:0] in_data, bit in_last,
                                     bit out_valid, bit out_ready, logic [31:0] out_data, bit out_last);
    bit    first_low   = (rst_hist[0] == 1'b0) && (rst_hist[1] == 1'b1);
    bit    ready_reset = (rst_hist[1] == 1'b0) || (rst_hist[2] == 1'b0);
    string name        = chain_name[ch];
    bit    due;
    beat_t head;

    // West ready against section 6.2
    if (ready_reset && in_ready)
      fail($sformatf("%s: west tready high at edge %0d while rst_n was sampled low at edge %0d or %0d (6.2)",
                     name, e, e - 1, e - 2));
    if (!ready_reset && !in_ready && east_low_age[ch] > 4)
      fail($sformatf("%s: west tready low at edge %0d without reset and with the east tready high for %0d edges (6.2)",
                     name, e, east_low_age[ch]));
    if (strict_ready[ch] && !in_ready && rst_hist[0] && !ready_reset)
      fail($sformatf("%s: west tready dropped at edge %0d while the instance works (4.3, the chain is never slowed)",
                     name, e));

    // East valid in reset and AXI4-Stream stability
    if (rst_hist[1] == 1'b0 && out_valid)
      fail($sformatf("%s: east tvalid high at edge %0d after rst_n was sampled low at edge %0d (6.2)", name, e, e - 1));
    if (prev_out_valid[ch] && !prev_out_ready[ch] && rst_hist[1]) begin
      if (!out_valid)
        fail($sformatf("%s: east tvalid withdrawn at edge %0d before the beat was taken", name, e));
      else if (out_data != prev_out_data[ch] || out_last != prev_out_last[ch])
        fail($sformatf("%s: east beat changed at edge %0d while tready was low (%h/%0d became %h/%0d)",
                       name, e, prev_out_data[ch], prev_out_last[ch], out_data, out_last));
    end

    // East handshake
    due = (flight[ch].size() > 0) && (e >= longint'(flight[ch][0].accept_edge) + 3);
    if (out_valid && out_ready) begin
      if (ch == 1 && !due) begin
        if (!own_allowed)
          fail($sformatf("%s: east beat %h at edge %0d with no beat due and no readout running", name, out_data, e));
        own_beats.push_back('{edge_no: e, windows_before: upstream_windows, last: out_last, data: out_data[15:0]});
      end else if (flight[ch].size() == 0) begin
        fail($sformatf("%s: east beat %h at edge %0d that was never accepted at the west port", name, out_data, e));
      end else begin
        head = flight[ch].pop_front();
        beats_out[ch]++;
        if (e < longint'(head.accept_edge) + 3)
          fail($sformatf("%s: beat accepted at edge %0d left at edge %0d, before 3 cycles", name, head.accept_edge, e));
        if (out_data != head.data || out_last != head.last)
          fail($sformatf("%s: beat accepted at edge %0d left as %h/%0d, expected %h/%0d (lost, duplicated or reordered)",
                         name, head.accept_edge, out_data, out_last, head.data, head.last));
        if (ch == 1 && head.last) begin
          upstream_windows++;
          upstream_tlast_edge = e;
        end
      end
    end else if (out_valid && flight[ch].size() == 0 && !(ch == 1 && own_allowed)) begin
      fail($sformatf("%s: east tvalid high at edge %0d with no beat in flight", name, e));
    end

    // West handshake
    if (in_valid && in_ready) begin
      if (rst_first_low >= 0 && last_west_accept[ch] <= rst_first_low && e > rst_first_low)
        first_accept_after_reset[ch] = e;
      flight[ch].push_back('{accept_edge: e, excused: 1'b0, last: in_last, data: in_data});
      beats_in[ch]++;
      last_west_accept[ch] = e;
    end

    // Beats in flight are discarded at the first edge that samples rst_n low
    if (first_low)
      flight[ch].delete();

    // Backpressure from the east excuses the beats in flight from the fixed latency
    if (!out_ready) begin
      stall_flag[ch]   = 1'b1;
      east_low_age[ch] = 0;
    end else if (east_low_age[ch] < 1000) begin
      east_low_age[ch]++;
    end
    if (stall_flag[ch])
      foreach (flight[ch][i]) flight[ch][i].excused = 1'b1;
    if (flight[ch].size() == 0 && out_ready)
      stall_flag[ch] = 1'b0;

    // Fixed latency of three cycles
    if (flight[ch].size() > 0 && !flight[ch][0].excused && e >= longint'(flight[ch][0].accept_edge) + 3) begin
      fail($sformatf("%s: beat %h accepted at edge %0d not delivered at edge %0d (latency must be exactly 3)",
                     name, flight[ch][0].data, flight[ch][0].accept_edge, longint'(flight[ch][0].accept_edge) + 3));
      flight[ch][0].excused = 1'b1;
    end

    prev_out_valid[ch] = out_valid;
    prev_out_ready[ch] = out_ready;
    prev_out_data[ch]  = out_data;
    prev_out_last[ch]  = out_last;
  endfunction

  // ====================================================================
  // AXI4-Lite checker
  // ====================================================================

  longint      aw_count = 0, w_count = 0, b_count = 0, ar_count = 0, r_count = 0;
  bit          ax_aw_hs = 1'b0, ax_w_hs = 1'b0, ax_b_hs = 1'b0, ax_ar_hs = 1'b0, ax_r_hs = 1'b0;
  logic [31:0] ax_rdata = '0;
  int          cfg_epoch        = 0;
  bit          ax_prev_bvalid   = 1'b0;
  bit          ax_prev_bready   = 1'b0;
  bit          ax_prev_rvalid   = 1'b0;
  bit          ax_prev_rready   = 1'b0;
  logic [31:0] ax_prev_rdata    = '0;
  longint      bus_last_active  = 0;
  int          ready_in_reset   = 0;
  bit          trace_axi        = 1'b0;

  // Interrupt observation
  bit          irq_seen         = 1'b0;
  longint      irq_rise_edge    = -1;
  bit          irq_prev         = 1'b0;
  bit          irq_must_be_low  = 1'b0;
  longint      irq_fall_edge    = -1;

  function automatic void axi_step(longint c);
    bit     blocked;
    bit     discard;
    longint pending_b, pending_r;

    // Reset windows of section 6.3. The ready registers clear at the first
    // cfg_clk edge that samples a reset input low, so they may still be high
    // there. A request taken at the first edge of cfg_rst_n, which resets the
    // master too, is discarded without a response. One taken at the first
    // edge of rst_n alone is answered, since the port is not in reset.
    if (!cfg_rst_n)
      cfg_block_until = NEVER;
    else if (!cfg_rst_hist[1] && cfg_block_until == NEVER)
      cfg_block_until = c + 2;
    if (!rst_n && !core_block_on) begin
      core_block_on   = 1'b1;
      core_block_from = c;
    end
    if (!cfg_rst_n && !cfg_block_on) begin
      cfg_block_on   = 1'b1;
      cfg_block_from = c;
    end
    blocked = (core_block_on && c > core_block_from && c <= core_block_until) ||
              (cfg_block_on  && c > cfg_block_from  && c <= cfg_block_until);
    discard = cfg_block_on && c == cfg_block_from;
    if (discard) discard_edge = c;
    if (core_block_on && c > core_block_until) core_block_on = 1'b0;
    if (cfg_block_on && c > cfg_block_until)   cfg_block_on  = 1'b0;

    ax_aw_hs = cfg_awvalid && cfg_awready;
    ax_w_hs  = cfg_wvalid  && cfg_wready;
    ax_b_hs  = cfg_bvalid  && cfg_bready;
    ax_ar_hs = cfg_arvalid && cfg_arready;
    ax_r_hs  = cfg_rvalid  && cfg_rready;
    ax_rdata = cfg_rdata;
    if (cfg_awvalid || cfg_wvalid || cfg_arvalid || cfg_bvalid || cfg_rvalid)
      bus_last_active = c;

    if (trace_axi && (cfg_awvalid || cfg_wvalid || cfg_bvalid || cfg_arvalid || cfg_rvalid || !cfg_rst_n || !rst_n))
      $display("axi edge %0d: aw %0d/%0d %03h w %0d/%0d %08h b %0d/%0d ar %0d/%0d %03h r %0d/%0d %08h rst_n %0d cfg_rst_n %0d",
               c, cfg_awvalid, cfg_awready, cfg_awaddr, cfg_wvalid, cfg_wready, cfg_wdata, cfg_bvalid, cfg_bready,
               cfg_arvalid, cfg_arready, cfg_araddr, cfg_rvalid, cfg_rready, cfg_rdata, rst_n, cfg_rst_n);

    if (!checks_armed)
      return;

    // Shown for the first three resets, then counted
    if (blocked && (cfg_awready || cfg_wready || cfg_arready)) begin
      ready_in_reset++;
      if (ready_in_reset > 3)
        repeated++;
      else
        fail($sformatf("AXI ready high at cfg_clk edge %0d (awready %0d wready %0d arready %0d) after the first edge of a reset and up to the first cfg_clk cycle after it (6.3)",
                       c, cfg_awready, cfg_wready, cfg_arready));
    end

    // Responses only for accepted requests
    pending_b = ((aw_count < w_count) ? aw_count : w_count) - b_count;
    pending_r = ar_count - r_count;
    if (cfg_bvalid && pending_b <= 0)
      fail($sformatf("AXI BVALID at cfg_clk edge %0d without an accepted write", c));
    if (cfg_rvalid && pending_r <= 0)
      fail($sformatf("AXI RVALID at cfg_clk edge %0d without an accepted read", c));
    if (cfg_bvalid && cfg_bresp != 2'b00)
      fail($sformatf("AXI BRESP %0d at cfg_clk edge %0d, must be OKAY", cfg_bresp, c));
    if (cfg_rvalid && cfg_rresp != 2'b00)
      fail($sformatf("AXI RRESP %0d at cfg_clk edge %0d, must be OKAY", cfg_rresp, c));

    // Response stability
    if (ax_prev_bvalid && !ax_prev_bready && cfg_rst_hist[1] && !cfg_bvalid)
      fail($sformatf("AXI BVALID withdrawn at cfg_clk edge %0d before BREADY", c));
    if (ax_prev_rvalid && !ax_prev_rready && cfg_rst_hist[1] && (!cfg_rvalid || cfg_rdata != ax_prev_rdata))
      fail($sformatf("AXI read response withdrawn or changed at cfg_clk edge %0d before RREADY", c));

    // Responses in progress are dropped by cfg_rst_n
    if (!cfg_rst_hist[1] && (cfg_bvalid || cfg_rvalid))
      fail($sformatf("AXI response valid at cfg_clk edge %0d after cfg_rst_n was sampled low (6.3)", c));

    if (ax_aw_hs && !discard)     aw_count++;
    if (ax_w_hs && !discard)      w_count++;
    if (ax_b_hs && pending_b > 0) b_count++;
    if (ax_ar_hs && !discard)     ar_count++;
    if (ax_r_hs && pending_r > 0) r_count++;

    ax_prev_bvalid = cfg_bvalid;
    ax_prev_bready = cfg_bready;
    ax_prev_rvalid = cfg_rvalid;
    ax_prev_rready = cfg_rready;
    ax_prev_rdata  = cfg_rdata;
  endfunction

  // Transfers in progress end at the first edge that samples cfg_rst_n low
  function automatic void axi_reset_step(longint c);
    if (!cfg_rst_n && cfg_rst_hist[1]) begin
      cfg_rst_first_low = c;
      cfg_epoch++;
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end
  endfunction

  // ====================================================================
  // Sampler
  // ====================================================================

  bit dem_hs = 1'b0;
  bit ro_hs  = 1'b0;

  always @(negedge clk) begin
    longint e;
    e = cyc + 1;

    // clk reset history and the AXI window it implies
    rst_hist = {rst_hist[6:0], rst_n};
    if (!rst_n) begin
      core_block_until = NEVER;
      if (rst_hist[1]) rst_first_low = e;
    end else if (!rst_hist[1]) begin
      core_block_until = ((e % 2 == 0) ? e : e + 1) + 2;
    end

    if (e % 2 == 0) begin
      cfg_rst_hist = {cfg_rst_hist[6:0], cfg_rst_n};
    end

    if (checks_armed) begin
      chain_step(0, e, dem_in_tvalid, dem_in_tready, dem_in_tdata, dem_in_tlast,
                 dem_out_tvalid, dem_out_tready, dem_out_tdata, dem_out_tlast);
      chain_step(1, e, ro_in_tvalid, ro_in_tready, {16'h0, ro_in_tdata}, ro_in_tlast,
                 ro_out_tvalid, ro_out_tready, {16'h0, ro_out_tdata}, ro_out_tlast);
    end
    dem_hs = dem_in_tvalid && dem_in_tready;
    ro_hs  = ro_in_tvalid && ro_in_tready;

    if (e % 2 == 0) begin
      axi_step(e);
      axi_reset_step(e);
      if (checks_armed) begin
        if (cfg_irq) irq_seen = 1'b1;
        if (cfg_irq && !irq_prev) irq_rise_edge = e;
        if (!cfg_irq && irq_prev) irq_fall_edge = e;
        if (cfg_irq && irq_must_be_low)
          fail($sformatf("cfg_irq high at cfg_clk edge %0d while every enabled IRQ_STATUS bit must be clear", e));
      end
      irq_prev = cfg_irq;
    end
  end

  // ====================================================================
  // Stream drivers and east neighbour
  // ====================================================================

  // Queue words: [33] mark, [32] tlast, [31:0] tdata
  logic [33:0] dem_queue[$];
  logic [33:0] ro_queue[$];
  int          dem_gap_percent     = 0;
  int          ro_gap_percent      = 0;
  int          dem_east_low_percent = 0;
  int          ro_east_low_percent  = 0;
  bit          dem_east_hold        = 1'b0;
  bit          ro_east_hold         = 1'b0;
  longint      dem_mark_edge        = -1;
  longint      dem_accept_count     = 0;
  longint      ro_accept_count      = 0;

  always @(clk_tick) begin
    if (dem_hs) begin
      if (dem_queue[0][33]) dem_mark_edge = cyc;
      dem_accept_count++;
      void'(dem_queue.pop_front());
    end
    if (dem_queue.size() > 0 &&
        ((dem_in_tvalid && !dem_hs) || dem_gap_percent == 0 || random_range(0, 99) >= dem_gap_percent)) begin
      dem_in_tvalid <= 1'b1;
      dem_in_tdata  <= dem_queue[0][31:0];
      dem_in_tlast  <= dem_queue[0][32];
    end else begin
      dem_in_tvalid <= 1'b0;
    end

    if (ro_hs) begin
      ro_accept_count++;
      void'(ro_queue.pop_front());
    end
    if (ro_queue.size() > 0 &&
        ((ro_in_tvalid && !ro_hs) || ro_gap_percent == 0 || random_range(0, 99) >= ro_gap_percent)) begin
      ro_in_tvalid <= 1'b1;
      ro_in_tdata  <= ro_queue[0][15:0];
      ro_in_tlast  <= ro_queue[0][32];
    end else begin
      ro_in_tvalid <= 1'b0;
    end

    dem_out_tready <= !dem_east_hold && (dem_east_low_percent == 0 || random_range(0, 99) >= dem_east_low_percent);
    ro_out_tready  <= !ro_east_hold  && (ro_east_low_percent  == 0 || random_range(0, 99) >= ro_east_low_percent);
  end
