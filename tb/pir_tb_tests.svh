// ----------------------------------------------------------------------
// pir_tb_tests.svh    The twelve runs of the testbench
// ----------------------------------------------------------------------

  function automatic longint test_cycle_limit(string name);
    case (name)
      "workload":      return 300000;
      "readout_chain": return 150000;
      "conflicts":     return 150000;
      "reverse":       return 300000;
      default:         return 100000;
    endcase
  endfunction

  // ====================================================================
  // Shared steps
  // ====================================================================

  // Keep only the beat on the port, so that a valid beat is never withdrawn
  function automatic void stop_dem_stream();
    while (dem_queue.size() > 1) void'(dem_queue.pop_back());
  endfunction

  function automatic void stop_ro_stream();
    while (ro_queue.size() > 1) void'(ro_queue.pop_back());
  endfunction

  task automatic wait_ro_drained(input longint limit, input string what);
    longint start;
    start = cyc;
    while (ro_queue.size() != 0) begin
      @(clk_tick);
      if (cyc - start > limit) begin
        fail($sformatf("%s: readout stream not taken within %0d cycles", what, limit));
        ro_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_dem_accepted(input longint count, input longint limit, input string what);
    longint start;
    start = cyc;
    while (dem_accept_count < count) begin
      @(clk_tick);
      if (cyc - start > limit) begin
        fail($sformatf("%s: only %0d posts taken, waited for %0d", what, dem_accept_count, count));
        return;
      end
    end
  endtask

  task automatic wait_own_beats(input int count, input longint limit, input string what);
    longint start;
    start = cyc;
    while (own_beats.size() < count) begin
      @(clk_tick);
      if (cyc - start > limit) begin
        fail($sformatf("%s: only %0d own readout beats after %0d cycles", what, own_beats.size(), limit));
        return;
      end
    end
  endtask

  // One upstream window of random pixels
  function automatic void push_upstream_window(int beats);
    for (int i = 0; i < beats; i++)
      ro_queue.push_back({1'b0, i == beats - 1, 16'h0, 16'(random32())});
  endfunction

  function automatic void push_random_posts(int beats);
    logic [31:0] word;
    for (int i = 0; i < beats; i++) begin
      word = random32();
      word[POST_FRAME_START] = 1'b0;
      dem_queue.push_back({1'b0, random_range(0, 99) == 0, word});
    end
  endfunction

  // First west acceptance after the last rst_n against section 6.2
  task automatic check_first_access(input int ch, input longint first_low, input int cycles, input string what);
    longint expected;
    expected = first_low + cycles + 2;
    if (first_accept_after_reset[ch] != expected)
      fail($sformatf("%s: first %s beat after rst_n (low from edge %0d for %0d cycles) taken at edge %0d, expected at edge %0d (6.2)",
                     what, chain_name[ch], first_low, cycles, first_accept_after_reset[ch], expected));
  endtask

  // AXI access that waited through a reset, against the first cycle after it
  function automatic void check_first_axi(longint accept_edge, longint release_edge, string what);
    longint first_cfg;
    longint earliest;
    first_cfg = (release_edge % 2 == 0) ? release_edge : release_edge + 1;
    earliest  = first_cfg + 4;
    note($sformatf("%s: access accepted at edge %0d, first edge allowed by 6.3 is %0d", what, accept_edge, earliest));
    if (accept_edge < earliest)
      fail($sformatf("%s: access accepted at edge %0d, before edge %0d (6.3)", what, accept_edge, earliest));
    if (accept_edge > earliest + 4)
      fail($sformatf("%s: access waiting since the reset accepted only at edge %0d, first allowed edge %0d", what, accept_edge, earliest));
  endfunction

  task automatic expect_irq_clear(input logic [4:0] mask, input string what);
    logic [31:0] value;
    reg_read(ADDR_IRQ_STATUS, value);
    if ((value[4:0] & mask) != 0)
      fail($sformatf("%s: IRQ_STATUS reads %02h, bits %05b must be clear", what, value[4:0], mask));
  endtask

  // ====================================================================
  // Cases with events
  // ====================================================================

  // Event codes of events.hex
  localparam logic [3:0] EVENT_REGS       = 4'h0;
  localparam logic [3:0] EVENT_WRITE      = 4'h1;
  localparam logic [3:0] EVENT_SWEEP      = 4'h2;
  localparam logic [3:0] EVENT_SWEEP_CUT  = 4'h3;
  localparam logic [3:0] EVENT_SWEEP_LAST = 4'h4;
  localparam logic [3:0] EVENT_RESET      = 4'h5;
  localparam logic [3:0] EVENT_CFG_RESET  = 4'h6;
  localparam logic [3:0] EVENT_IDLE       = 4'h7;

  // Sweep cut by rst_n at its minimum length once the given posts are taken
  task automatic sweep_cut_by_reset(input int posts);
    longint start_count;
    phase = $sformatf("%s sweep cut by rst_n", case_name);
    clear_irq(IRQ_ALL);
    command(CMD_SWEEP);
    wait_clk(8);
    clk_align();
    start_count = dem_accept_count;
    push_stream(1'b1, 0, sweep_posts, -1);
    wait_dem_accepted(start_count + posts, 2 * posts + 1000, phase);
    fork
      pulse_core_reset(4, 1'b0);
    join_none
    wait_clk(2);
    stop_dem_stream();
    wait_dem_drained(1000, phase);
    wait_clk(100);
    expect_irq_clear(IRQ_ALL, "the sweep cut by rst_n ends without DONE");
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the sweep cut by rst_n");
  endtask

  // Sweep on the first posts of the stream, the last with tlast
  task automatic sweep_ended_early(input int posts);
    logic [31:0] value;
    phase = $sformatf("%s sweep ended by tlast", case_name);
    clear_irq(IRQ_ALL);
    command(CMD_SWEEP);
    wait_clk(8);
    clk_align();
    push_stream(1'b1, 0, posts - 1, -1);
    dem_queue.push_back({1'b0, 1'b1, case_sweep[posts - 1][31:0]});
    wait_dem_drained(2 * posts + 1000, phase);
    wait_irq(IRQ_SWEEP | IRQ_ERROR, 400, "SWEEP_DONE with ERROR at an early tlast", value);
    expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "REGION_ERR after the sweep");
    reg_write(ADDR_STATUS, 32'h1 << ST_REGION_ERR);
    clear_irq(IRQ_ALL);
  endtask

  // The registers of regs.hex and the events in order, then clear, render
  // and readout against the model's window. FRAME_ERR is expected while
  // the last sweep since rst_n ended by REGION_ERR (3.2).
  task automatic run_event_case(input string name);
    logic [3:0]  code;
    logic [11:0] addr;
    logic [31:0] data;
    bit          sweep_error;
    load_case(name);
    phase = $sformatf("%s registers", name);
    if (case_events[0] == EVENT_END)
      fail($sformatf("case %s has no events", name));
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    sweep_error = 1'b0;
    for (int i = 0; i < 64 && case_events[i] != EVENT_END; i++) begin
      code = case_events[i][47:44];
      addr = case_events[i][43:32];
      data = case_events[i][31:0];
      case (code)
        EVENT_REGS: begin
          write_case_regs();
          for (int k = 0; k < 256 && case_regs[k] != REG_END; k++)
            take_case_parameter(case_regs[k]);
        end
        EVENT_WRITE: begin
          reg_write(addr, data);
          take_case_parameter({addr, data});
        end
        EVENT_SWEEP: begin
          do_sweep(1'b0);
          sweep_error = 1'b0;
        end
        EVENT_SWEEP_CUT: begin
          sweep_cut_by_reset(int'(data));
          sweep_error = 1'b0;
        end
        EVENT_SWEEP_LAST: begin
          sweep_ended_early(int'(data));
          sweep_error = 1'b1;
        end
        EVENT_RESET: begin
          phase = $sformatf("%s rst_n alone", case_name);
          pulse_core_reset(int'(data), 1'b0);
          wait_clk(20);
          sweep_error = 1'b0;
          expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after rst_n alone");
          check_regfile("register file kept through rst_n alone");
        end
        EVENT_CFG_RESET: begin
          phase = $sformatf("%s cfg_rst_n alone", case_name);
          pulse_cfg_reset(int'(data));
          wait_clk(4);
          mirror_clear();
          region_x0 = 0; region_y0 = 0; region_w = 0; region_h = 0;
          dem_rows = 0; sweep_dir = 0;
          check_regfile("register file cleared by cfg_rst_n alone");
        end
        EVENT_IDLE: begin
          phase = $sformatf("%s idle", case_name);
          wait_clk(longint'(data));
        end
        default: fail($sformatf("case %s: unknown event %012h", name, case_events[i]));
      endcase
    end
    do_zclear();
    do_render(1'b0);
    do_readout(0, sweep_error, 1'b1);
  endtask

  // ====================================================================
  // Render timing after earlier passes
  // ====================================================================

  // Both cases fit the post queue, so their streams go unpaced. A
  // completed render of narrow2 leaves setup's cycle pairing odd whatever
  // the gap, and a tlast on its post 20 ends it by REGION_ERR in a cycle
  // that would leave the pairing odd too, had the abort not reset setup.
  localparam string TIMED_CASE = "narrow3";
  localparam string ODD_CASE   = "narrow2";
  localparam int    TIMED_GAP  = 16;
  localparam int    CUT_POST   = 20;

  longint timed_cycles      = -1;
  int     timed_levels      [$];
  longint timed_offsets     [$];
  longint reference_cycles  = -1;
  int     reference_levels  [$];
  longint reference_offsets [$];
  string  phase_title       = "";

  // Render of the loaded case, its stream sent TIMED_GAP cycles after the
  // command's acceptance and ended by tlast on post number cut when that
  // is above 0. The pass is timed to the rise of cfg_irq for RENDER_DONE,
  // which follows the cfg_clk edges, so the count moves in steps of two
  // cycles. QUEUE_LEVEL is read back to back until then.
  task automatic timed_render(input int cut);
    longint      accept_edge;
    longint      read_edge;
    logic [31:0] value;
    bit          ok;
    timed_levels.delete();
    timed_offsets.delete();
    clear_irq(IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_RENDER});
    irq_rise_edge = -1;
    command_timed(CMD_RENDER, accept_edge);
    while (cyc < accept_edge + TIMED_GAP) @(clk_tick);
    if (cut > 0) begin
      push_stream(1'b0, 0, cut - 1, -1);
      dem_queue.push_back({1'b0, 1'b1, case_dem[cut - 1][31:0]});
    end else begin
      push_stream(1'b0, 0, dem_posts, -1);
    end

    while (irq_rise_edge < 0 && cyc < accept_edge + 20000) begin
      axi_read_timed(ADDR_QUEUE_LEVEL, value, read_edge, ok);
      if (!ok) fail("QUEUE_LEVEL read abandoned");
      timed_levels.push_back(int'(value[8:0]));
      timed_offsets.push_back(read_edge - accept_edge);
    end
    timed_cycles = irq_rise_edge - accept_edge;
    if (irq_rise_edge < 0) fail("RENDER_DONE not seen on cfg_irq within 20000 cycles");
    wait_dem_drained(1000, phase);

    reg_read(ADDR_IRQ_STATUS, value);
    if (cut > 0) begin
      if (value[4:0] != (IRQ_RENDER | IRQ_ERROR))
        fail($sformatf("IRQ_STATUS %02h after the render cut by tlast, expected RENDER_DONE and ERROR", value[4:0]));
      expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "REGION_ERR after the render cut by tlast");
      reg_write(ADDR_STATUS, 32'h1 << ST_REGION_ERR);
    end else begin
      if (value[4:0] != IRQ_RENDER)
        fail($sformatf("IRQ_STATUS %02h after the render, expected RENDER_DONE alone", value[4:0]));
      reg_expect(ADDR_TRIANGLES, case_meta[1], 32'hFFFF, "TRIANGLES after the render");
    end
    clear_irq(IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the timed render");
  endtask

  task automatic timed_case_render(input string name, input int cut);
    load_case(name);
    write_case_regs();
    do_zclear();
    phase = $sformatf("%s (%s)", phase_title, name);
    timed_render(cut);
  endtask

  // Figures of the render from reset
  task automatic reference_render();
    phase_title = "render from reset";
    phase = phase_title;
    pulse_core_reset(4, 1'b0);
    wait_clk(20);
    timed_case_render(TIMED_CASE, 0);
    reference_cycles  = timed_cycles;
    reference_levels  = timed_levels;
    reference_offsets = timed_offsets;
    note($sformatf("%s: %0d cycles from acceptance to RENDER_DONE, %0d QUEUE_LEVEL reads",
                   phase, reference_cycles, reference_levels.size()));
  endtask

  // Timed render against the render from reset (4.3)
  task automatic compare_with_reference();
    int differing;
    int first;
    note($sformatf("%s: %0d cycles from acceptance to RENDER_DONE, %0d from reset",
                   phase, timed_cycles, reference_cycles));
    if (timed_cycles != reference_cycles)
      fail($sformatf("%0d cycles from acceptance to RENDER_DONE, %0d in the render from reset (4.3)",
                     timed_cycles, reference_cycles));
    if (timed_offsets.size() != reference_offsets.size()) begin
      fail($sformatf("%0d QUEUE_LEVEL reads, %0d in the render from reset", timed_offsets.size(), reference_offsets.size()));
      return;
    end
    differing = 0;
    first     = -1;
    foreach (timed_levels[i]) begin
      if (timed_offsets[i] != reference_offsets[i]) begin
        fail($sformatf("bench error: QUEUE_LEVEL read %0d taken %0d cycles after acceptance, %0d in the render from reset",
                       i, timed_offsets[i], reference_offsets[i]));
        return;
      end
      if (timed_levels[i] != reference_levels[i]) begin
        differing++;
        if (first < 0) first = i;
      end
    end
    if (differing != 0)
      fail($sformatf("QUEUE_LEVEL read %0d cycles after acceptance gives %0d, %0d in the render from reset (%0d of %0d reads differ) (4.3)",
                     timed_offsets[first], timed_levels[first], reference_levels[first], differing, timed_levels.size()));
  endtask

  // Completed render with an odd pairing, then the timed case
  task automatic render_after_odd_history();
    reference_render();
    phase_title = "completed render before the timed one";
    timed_case_render(ODD_CASE, 0);
    phase_title = "render after an odd history";
    timed_case_render(TIMED_CASE, 0);
    compare_with_reference();
  endtask

  // Render cut by REGION_ERR, then the timed case
  task automatic render_after_cut();
    reference_render();
    phase_title = "render cut by REGION_ERR";
    timed_case_render(ODD_CASE, CUT_POST);
    phase_title = "render after a cut render";
    timed_case_render(TIMED_CASE, 0);
    compare_with_reference();
  endtask

  // ====================================================================
  // 1. workload
  // ====================================================================

  task automatic test_workload();
    longint  out_before;
    realtime idle_start_ns;
    realtime idle_end_ns;
    realtime load_start_ns;
    realtime load_end_ns;
    longint  sweep_cycles;
    longint  render_cycles;
    logic [31:0] value;

    init_reset();
    load_case("workload");
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);

    do_sweep(1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    if (sweep_first_edge < 0 || sweep_done_edge < 0) begin
      fail("sweep figure: first region post or SWEEP_DONE not seen");
    end else begin
      sweep_cycles = sweep_done_edge - sweep_first_edge;
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
      $display("FIGURE sweep_posts_per_kcycle %0d", (longint'(case_meta[0]) * 1000) / sweep_cycles);
    end

    do_zclear();
    load_start_ns = $realtime;
    do_render(1'b1);
    load_end_ns = $realtime;
    if (tri_first_edge < 0 || tri_final_edge < 0 || tri_final_edge <= tri_first_edge) begin
      fail($sformatf("render figure: TRIANGLES first nonzero at edge %0d, final count at edge %0d", tri_first_edge, tri_final_edge));
    end else begin
      render_cycles = tri_final_edge - tri_first_edge;
      $display("FIGURE render_cycles %0d", render_cycles);
      $display("FIGURE render_triangles_per_kcycle %0d",
               ((longint'(tri_expected) - longint'(tri_first_value)) * 1000) / render_cycles);
    end
    reg_read(ADDR_FRAG_PEAK, value);
    $display("FIGURE workload_frag_peak %0d", value[2:0]);

    do_readout(0, 1'b0, 1'b1);

    // Idle stretch for the power window
    phase         = "idle";
    out_before    = beats_out[0] + beats_out[1];
    idle_start_ns = $realtime;
    wait_clk(6000);
    idle_end_ns   = $realtime;
    if (beats_out[0] + beats_out[1] != out_before || own_beats.size() != 4096)
      fail("chain beats moved during the idle stretch");
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the idle stretch");
    $display("FIGURE load_start_ns %0.0f", load_start_ns);
    $display("FIGURE load_end_ns %0.0f", load_end_ns);
    $display("FIGURE idle_start_ns %0.0f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.0f", idle_end_ns);
  endtask

  // ====================================================================
  // 2. reset_core
  // ====================================================================

  task automatic test_reset_core();
    longint      first_low;
    longint      accept_edge;
    logic [31:0] value;

    init_reset();
    load_case("small");
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // A sticky error that rst_n must clear
    phase = "sticky error before rst_n";
    command(CMD_SWEEP | CMD_RENDER);
    expect_status(32'h1 << ST_CMD_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "CMD_ERR after two command bits");
    clear_irq(IRQ_ALL);

    // Reset in mid-sweep, with both chains moving
    phase = "rst_n in mid-sweep";
    command(CMD_SWEEP);
    wait_clk(8);
    clk_align();
    push_stream(1'b1, 0, sweep_posts, -1);
    wait_dem_accepted(dem_accept_count + 100, 2000, phase);
    for (int i = 0; i < 32; i++) ro_queue.push_back({1'b0, 1'b0, 16'h0, 16'(random32())});
    wait_clk(4);
    fork
      pulse_core_reset(4, 1'b0);
    join_none
    wait_clk(2);
    first_low = rst_first_low;
    command_timed(CMD_SWEEP, accept_edge);
    check_first_axi(accept_edge, first_low + 4, "SWEEP command after rst_n");
    check_first_access(0, first_low, 4, "rst_n in mid-sweep");
    check_first_access(1, first_low, 4, "rst_n in mid-sweep");
    wait_clk(20);
    stop_dem_stream();
    wait_dem_drained(1000, phase);
    wait_ro_drained(1000, phase);
    wait_clk(100);
    expect_irq_clear(IRQ_ALL, "the sweep cut by rst_n ends without DONE");
    expect_status(32'h1, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after rst_n: CMD_ERR cleared, new SWEEP armed");
    check_regfile("register file kept through rst_n");

    // The new sweep runs on a whole stream
    phase = "sweep after rst_n";
    clk_align();
    push_stream(1'b1, 0, sweep_posts, -1);
    wait_dem_drained(4 * sweep_posts + 1000, phase);
    wait_irq(IRQ_SWEEP, 4000, "SWEEP_DONE after rst_n", value);
    if (value[4]) fail("ERROR with SWEEP_DONE after rst_n");
    clear_irq(IRQ_ALL);
    do_zclear();

    // Reset in mid-render, on the other clk phase
    phase = "rst_n in mid-render";
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    wait_clk(8);
    tri_expected = int'(case_meta[1]);
    start_poller(1'b0);
    sender_busy = 1'b1;
    fork
      fork_render_stream("render stream cut by rst_n");
    join_none
    wait_dem_accepted(dem_accept_count + 3 * (region_w + region_x0), 20000, phase);
    while (dem_queue.size() < 12) @(clk_tick);
    fork
      pulse_core_reset(4, 1'b1);
    join_none
    wait_clk(2);
    first_low = rst_first_low;
    command_timed(CMD_ZCLEAR, accept_edge);
    check_first_axi(accept_edge, first_low + 4, "ZCLEAR command after rst_n");
    check_first_access(0, first_low, 4, "rst_n in mid-render");
    wait_irq(IRQ_ZCLEAR, 4000, "ZCLEAR_DONE of the command after rst_n", value);
    wait_sender(100000, phase);
    stop_poller();
    wait_clk(100);
    expect_irq_clear(IRQ_RENDER | IRQ_ERROR, "the render cut by rst_n ends without DONE");
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the render cut by rst_n");
    check_regfile("register file kept through rst_n in mid-render");
    clear_irq(IRQ_ALL);

    // Whole render, then a readout cut by rst_n. The rst_n in mid-render
    // left the mask extent invalid, so the frame sweeps again first.
    do_sweep(1'b0);
    do_render(1'b0);
    phase = "rst_n in mid-readout";
    clear_irq(IRQ_ALL);
    own_beats.delete();
    own_allowed = 1'b1;
    command(CMD_READOUT);
    wait_own_beats(1000, 8000, phase);
    fork
      pulse_core_reset(4, 1'b0);
    join_none
    wait_clk(2);
    first_low = rst_first_low;
    own_allowed = 1'b0;
    for (int i = 0; i < 8; i++) ro_queue.push_back({1'b0, 1'b0, 16'h0, 16'(random32())});
    command_timed(CMD_READOUT, accept_edge);
    own_beats.delete();
    own_allowed = 1'b1;
    check_first_axi(accept_edge, first_low + 4, "READOUT command after rst_n");
    check_first_access(1, first_low, 4, "rst_n in mid-readout");
    wait_irq(IRQ_READOUT, 20000, "READOUT_DONE after rst_n", value);
    wait_clk(8);
    own_allowed = 1'b0;
    check_window(0, 1'b0, 1'b1, "window read after rst_n in mid-readout");
    clear_irq(IRQ_ALL);

    // A clean frame
    run_frame("small");

    // rst_n alone after a clean sweep, and rst_n in mid-sweep, each before
    // a render that lights every post
    run_event_case("mask_reset_core");
    run_event_case("mask_reset_mid");
  endtask

  // ====================================================================
  // 3. reset_cfg
  // ====================================================================

  task automatic test_reset_cfg();
    longint      start_count;
    longint      aw_edge;
    longint      w_edge;
    longint      start_windows;
    bit          ok;
    logic [31:0] value;

    init_reset();
    load_case("small");
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);

    // Reset in mid-sweep, with a read response held back
    phase = "cfg_rst_n in mid-sweep";
    clear_irq(IRQ_ALL);
    command(CMD_SWEEP);
    wait_clk(8);
    clk_align();
    push_stream(1'b1, 0, sweep_posts, -1);
    wait_dem_accepted(dem_accept_count + 40, 2000, phase);
    rready_hold = 1'b1;
    fork
      fork_read(ADDR_ID);
    join_none
    wait_clk(12);
    fork
      pulse_cfg_reset(2);
    join_none
    wait_clk(2);
    mirror_clear();
    axi_write_timed(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, aw_edge, w_edge, ok);
    rready_hold = 1'b0;
    check_first_axi((aw_edge > w_edge) ? aw_edge : w_edge, cfg_rst_first_low + 4, "write after cfg_rst_n");
    expect_irq_clear(IRQ_ALL, "IRQ_STATUS after cfg_rst_n");
    check_regfile("register file after cfg_rst_n");
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after cfg_rst_n");
    wait_dem_drained(4 * sweep_posts + 1000, phase);
    wait_irq(IRQ_SWEEP, 4000, "SWEEP_DONE of the sweep that ran through cfg_rst_n", value);
    if (value[4]) fail("ERROR with SWEEP_DONE after cfg_rst_n");
    clear_irq(IRQ_ALL);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the sweep");

    // Reset in mid-render
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);
    do_zclear();
    phase = "cfg_rst_n in mid-render";
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    wait_clk(8);
    tri_expected = int'(case_meta[1]);
    start_poller(1'b0);
    sender_busy = 1'b1;
    fork
      fork_render_stream("render stream through cfg_rst_n");
    join_none
    wait_dem_accepted(dem_accept_count + 2 * (region_w + region_x0), 20000, phase);
    fork
      pulse_cfg_reset(2);
    join_none
    wait_clk(2);
    mirror_clear();
    axi_write_timed(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, aw_edge, w_edge, ok);
    check_first_axi((aw_edge > w_edge) ? aw_edge : w_edge, cfg_rst_first_low + 4, "write after cfg_rst_n in mid-render");
    check_regfile("register file after cfg_rst_n in mid-render");
    wait_sender(100000, phase);
    wait_irq(IRQ_RENDER, 40 * tri_expected + 20000, "RENDER_DONE of the render that ran through cfg_rst_n", value);
    stop_poller();
    if (value[4]) fail("ERROR with RENDER_DONE after cfg_rst_n");
    clear_irq(IRQ_ALL);
    reg_expect(ADDR_TRIANGLES, case_meta[1], 32'hFFFF, "TRIANGLES after the render through cfg_rst_n");

    // Reset while the readout at chain position 2 waits between upstream windows
    phase = "cfg_rst_n in a readout at chain position 2";
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h2);
    clear_irq(IRQ_ALL);
    own_beats.delete();
    own_allowed = 1'b1;
    command(CMD_READOUT);
    start_windows = upstream_windows;
    push_upstream_window(4096);
    push_upstream_window(4096);
    start_count = ro_accept_count;
    while (ro_accept_count < start_count + 5000) @(clk_tick);
    fork
      pulse_cfg_reset(2);
    join_none
    wait_clk(2);
    mirror_clear();
    axi_write_timed(ADDR_CHAIN_POS, 32'h0, 4'hF, 0, 0, aw_edge, w_edge, ok);
    check_first_axi((aw_edge > w_edge) ? aw_edge : w_edge, cfg_rst_first_low + 4, "write after cfg_rst_n in a readout");
    wait_ro_drained(20000, phase);
    wait_irq(IRQ_READOUT, 20000, "READOUT_DONE of the readout that ran through cfg_rst_n", value);
    wait_clk(8);
    own_allowed = 1'b0;
    if (own_beats.size() > 0 && own_beats[0].windows_before != start_windows + 2)
      fail($sformatf("own window started after %0d upstream windows, expected exactly 2 (4.5, copy of CHAIN_POS)",
                     own_beats[0].windows_before - start_windows));
    check_window(2, 1'b0, 1'b1, "window at chain position 2 through cfg_rst_n");
    clear_irq(IRQ_ALL);

    // Reset while the own window is being sent
    phase = "cfg_rst_n while the window is sent";
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);
    clear_irq(IRQ_ALL);
    own_beats.delete();
    own_allowed = 1'b1;
    command(CMD_READOUT);
    wait_own_beats(600, 8000, phase);
    fork
      pulse_cfg_reset(2);
    join_none
    wait_clk(2);
    mirror_clear();
    axi_write_timed(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, aw_edge, w_edge, ok);
    check_first_axi((aw_edge > w_edge) ? aw_edge : w_edge, cfg_rst_first_low + 4, "write after cfg_rst_n while sending");
    wait_irq(IRQ_READOUT, 20000, "READOUT_DONE of the window sent through cfg_rst_n", value);
    wait_clk(8);
    own_allowed = 1'b0;
    check_window(0, 1'b0, 1'b1, "window sent through cfg_rst_n");
    clear_irq(IRQ_ALL);
    check_regfile("register file at the end");

    // cfg_rst_n alone between a sweep and its render keeps the mask extent
    run_event_case("mask_reset_cfg");
  endtask

  // ====================================================================
  // 4. reset_both
  // ====================================================================

  // Both resets at their minimum length from the same cfg_clk edge; rst_n may
  // start one clk edge earlier.
  task automatic pulse_both_resets(input bit core_early);
    cfg_align();
    fork
      pulse_cfg_reset(2);
      begin
        if (!core_early) @(clk_tick);
        rst_n <= 1'b0;
        repeat (4) @(clk_tick);
        rst_n <= 1'b1;
      end
    join_none
  endtask

  // rst_n for 4 cycles whose first low sample is the given edge
  task automatic core_reset_at(input longint first_low);
    while (cyc < first_low - 1) @(clk_tick);
    rst_n <= 1'b0;
    repeat (4) @(clk_tick);
    rst_n <= 1'b1;
  endtask

  task automatic test_reset_both();
    longint      core_first_low;
    longint      cfg_first_low;
    longint      accept_edge;
    longint      aw_edge;
    longint      w_edge;
    longint      release_edge;
    longint      target;
    longint      offset;
    longint      event_delay;
    bit          ok;
    int          activity;
    int          writes_at_edge;
    int          reads_at_edge;
    longint      read_edge;
    logic [31:0] value;
    logic [31:0] status;

    init_reset();
    load_case("small");

    // Both resets from random start states
    for (int iteration = 0; iteration < 5; iteration++) begin
      activity = (iteration == 0) ? 0 : random_range(0, 4);
      phase = $sformatf("both resets, start state %0d (iteration %0d)", activity, iteration);
      write_case_regs();
      reg_write(ADDR_IRQ_ENABLE, {27'h0, 5'(random32())});
      clear_irq(IRQ_ALL);
      case (activity)
        1: begin
          command(CMD_SWEEP);
          clk_align();
          push_stream(1'b1, 0, sweep_posts, -1);
        end
        2: begin
          command(CMD_RENDER);
          clk_align();
          push_stream(1'b0, 0, dem_posts, -1);
        end
        3: command(CMD_ZCLEAR);
        4: begin
          own_allowed = 1'b1;
          command(CMD_READOUT);
        end
        default: push_random_posts(200);
      endcase
      push_upstream_window(64);
      wait_clk(random_range(10, 300));
      fork
        fork_read(ADDR_STATUS);
      join_none
      pulse_both_resets(random_range(0, 1) == 1);
      wait_clk(1);
      mirror_clear();
      stop_dem_stream();
      push_random_posts(6);
      stop_ro_stream();
      for (int i = 0; i < 6; i++) ro_queue.push_back({1'b0, 1'b0, 16'h0, 16'(random32())});
      wait_clk(1);
      own_allowed = 1'b0;
      axi_write_timed(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, aw_edge, w_edge, ok);
      core_first_low = rst_first_low;
      cfg_first_low  = cfg_rst_first_low;
      release_edge = (core_first_low + 4 > cfg_first_low + 4) ? core_first_low + 4 : cfg_first_low + 4;
      check_first_axi((aw_edge > w_edge) ? aw_edge : w_edge, release_edge, "write after both resets");
      check_first_access(0, core_first_low, 4, "both resets");
      check_first_access(1, core_first_low, 4, "both resets");
      expect_irq_clear(IRQ_ALL, "IRQ_STATUS after both resets");
      expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after both resets");
      check_regfile("register file after both resets");
      wait_dem_drained(2000, phase);
      wait_ro_drained(2000, phase);
      wait_clk(20);
    end

    // rst_n in each cycle around a command transfer
    write_case_regs();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    for (int delta = -3; delta <= 6; delta++) begin
      phase = $sformatf("rst_n at offset %0d of a ZCLEAR command transfer", delta);
      clear_irq(IRQ_ALL);
      cfg_align();
      target = cyc + 10;
      fork
        core_reset_at(target + delta);
        begin
          while (cyc < target - 2) @(cfg_tick);
          fork_command(CMD_ZCLEAR);
        end
      join
      accept_edge    = fork_accept_edge;
      core_first_low = rst_first_low;
      wait_clk(20);
      if (accept_edge < core_first_low + 4) begin
        // Taken before the reset ended: cancelled or killed, never run afterwards
        read_status(status);
        if (status[3:0] != 0)
          fail($sformatf("ZCLEAR written at edge %0d before rst_n at edge %0d still busy after the reset (STATUS %08h)",
                         accept_edge, core_first_low, status));
        wait_clk(700);
        expect_irq_clear(IRQ_ZCLEAR | IRQ_ERROR, $sformatf("ZCLEAR written at edge %0d before rst_n at edge %0d", accept_edge, core_first_low));
        expect_status(32'h0, STATUS_BUSY_MASK, "STATUS long after the cancelled ZCLEAR");
      end else begin
        wait_irq(IRQ_ZCLEAR, 1500, $sformatf("ZCLEAR written at edge %0d after rst_n at edge %0d", accept_edge, core_first_low), value);
        expect_status(32'h0, STATUS_BUSY_MASK, "STATUS after the ZCLEAR written after rst_n");
        clear_irq(IRQ_ALL);
        wait_clk(100);
        expect_irq_clear(IRQ_ALL, "no second ZCLEAR_DONE");
      end
      note($sformatf("command transfer: written at edge %0d, rst_n low from edge %0d", accept_edge, core_first_low));
    end

    // Register writes and reads in each cycle around rst_n. One taken at
    // the first cfg_clk edge that samples rst_n is answered and carried out,
    // since the port and the register file are not in reset (6.3).
    writes_at_edge = 0;
    reads_at_edge  = 0;
    for (int delta = -3; delta <= 4; delta++) begin
      phase = $sformatf("rst_n at offset %0d of a register write and read", delta);
      cfg_align();
      target = cyc + 10;
      fork
        core_reset_at(target + delta);
        begin
          while (cyc < target - 2) @(cfg_tick);
          reg_write(ADDR_SUN_TAN, random32());
          if (wr_result_aw == core_block_from || wr_result_w == core_block_from) writes_at_edge++;
        end
        begin
          while (cyc < target - 2) @(cfg_tick);
          axi_read_timed(ADDR_FOCAL, value, read_edge, ok);
          if (!ok) fail($sformatf("read of FOCAL at rst_n offset %0d got no data", delta));
          if (read_edge == core_block_from) reads_at_edge++;
        end
      join
      wait_clk(10);
      reg_expect(ADDR_SUN_TAN, mirror[ADDR_SUN_TAN[11:2]], rw_mask(ADDR_SUN_TAN), "register written around rst_n");
    end
    if (writes_at_edge == 0 || reads_at_edge == 0)
      fail($sformatf("%0d register writes and %0d reads met the first cfg_clk edge of rst_n, each kind needs one",
                     writes_at_edge, reads_at_edge));

    // rst_n in each cycle around a DONE event transfer
    phase = "DONE event calibration";
    reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_ZCLEAR});
    clear_irq(IRQ_ALL);
    irq_rise_edge = -1;
    command_timed(CMD_ZCLEAR, accept_edge);
    while (irq_rise_edge < 0 && cyc < accept_edge + 2000) @(clk_tick);
    if (irq_rise_edge < 0) begin
      fail("ZCLEAR_DONE not seen on cfg_irq within 2000 cycles");
      return;
    end
    event_delay = irq_rise_edge - accept_edge;
    note($sformatf("ZCLEAR_DONE raises cfg_irq %0d cycles after the command", event_delay));
    clear_irq(IRQ_ALL);
    for (int delta = -8; delta <= 3; delta++) begin
      phase = $sformatf("rst_n at offset %0d of the ZCLEAR_DONE transfer", delta);
      clear_irq(IRQ_ALL);
      irq_rise_edge = -1;
      command_timed(CMD_ZCLEAR, accept_edge);
      offset = accept_edge + event_delay + delta;
      core_reset_at(offset);
      core_first_low = rst_first_low;
      wait_clk(40);
      reg_read(ADDR_IRQ_STATUS, value);
      if (core_first_low <= accept_edge + event_delay - 5 && value[3])
        fail($sformatf("ZCLEAR_DONE set although rst_n at edge %0d came %0d cycles before the event could leave the clk side",
                       core_first_low, accept_edge + event_delay - core_first_low));
      if (core_first_low > accept_edge + event_delay && !value[3])
        fail($sformatf("ZCLEAR_DONE seen at edge %0d lost by rst_n alone at edge %0d (IRQ_STATUS is kept by rst_n)",
                       accept_edge + event_delay, core_first_low));
      note($sformatf("event transfer: rst_n low from edge %0d, event expected at edge %0d, ZCLEAR_DONE %0d",
                     core_first_low, accept_edge + event_delay, value[3]));
      clear_irq(IRQ_ALL);
      wait_clk(100);
      expect_irq_clear(IRQ_ALL, "no event from nothing after rst_n");
      expect_status(32'h0, STATUS_BUSY_MASK, "no command running after rst_n");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // A clean frame
    run_frame("small");
  endtask

  // ====================================================================
  // 5. chains
  // ====================================================================

  task automatic test_chains();
    logic [31:0] value;
    longint      next_burst;
    longint      burst_start;

    init_reset();

    // Random traffic and random east backpressure on both chains
    phase = "random traffic";
    dem_gap_percent      = 20;
    ro_gap_percent       = 20;
    dem_east_low_percent = 15;
    ro_east_low_percent  = 15;
    push_random_posts(1500);
    for (int i = 0; i < 10; i++) push_upstream_window(random_range(20, 200));
    wait_dem_drained(20000, phase);
    wait_ro_drained(20000, phase);
    dem_gap_percent      = 0;
    ro_gap_percent       = 0;
    dem_east_low_percent = 0;
    ro_east_low_percent  = 0;
    wait_clk(20);

    // Neighbour in reset: east tready held low on both chains, then on each alone
    for (int mode = 0; mode < 3; mode++) begin
      for (int length = 40; length <= 160; length += 120) begin
        phase = $sformatf("east tready low for %0d cycles on %s", length,
                          mode == 0 ? "both chains" : mode == 1 ? "the post chain" : "the readout chain");
        push_random_posts(400);
        push_upstream_window(400);
        wait_clk(60);
        dem_east_hold = (mode != 2);
        ro_east_hold  = (mode != 1);
        wait_clk(length);
        @(negedge clk);
        if (dem_east_hold && dem_in_tready)
          fail($sformatf("post chain: west tready still high after the east held it low for %0d cycles", length));
        if (ro_east_hold && ro_in_tready)
          fail($sformatf("readout chain: west tready still high after the east held it low for %0d cycles", length));
        @(clk_tick);
        dem_east_hold = 1'b0;
        ro_east_hold  = 1'b0;
        wait_dem_drained(4000, phase);
        wait_ro_drained(4000, phase);
        wait_clk(20);
      end
    end
    if (flight[0].size() != 0 || flight[1].size() != 0)
      fail("beats left in flight after the chains drained");
    note($sformatf("chains: %0d posts and %0d pixels passed", beats_out[0], beats_out[1]));

    // Region rows in bursts of 128 posts every 512 cycles during a render
    load_case("workload");
    write_case_regs();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    wait_clk(8);
    start_poller(1'b0);
    strict_ready[0] = 1'b1;
    strict_ready[1] = 1'b1;
    clk_align();
    next_burst = cyc + 16;
    for (int row = 0; row < 16; row++) begin
      phase = $sformatf("render burst of model row %0d", row);
      while (cyc < next_burst) @(clk_tick);
      if (row > 0 && poll_status_edge < burst_start + 128 + room_settle)
        fail("no STATUS read between bursts");
      if (row > 0 && !poll_status[ST_ROOM])
        fail($sformatf("STATUS.ROOM clear before row %0d with one region post per four cycles (4.3), STATUS %08h", row, poll_status));
      if (poll_status[ST_OVERRUN])
        fail($sformatf("OVERRUN with one region post per four cycles, STATUS %08h", poll_status));
      burst_start = cyc;
      push_stream(1'b0, row * 128, (row + 1) * 128, -1);
      push_upstream_window(32);
      next_burst += 512;
    end
    wait_dem_drained(1000, phase);
    wait_ro_drained(1000, phase);
    wait_clk(20);
    strict_ready[0] = 1'b0;
    strict_ready[1] = 1'b0;
    stop_poller();
    read_status(value);
    if (value[ST_OVERRUN] || !value[ST_RENDER_BUSY])
      fail($sformatf("STATUS %08h after 16 paced rows, expected RENDER_BUSY without OVERRUN", value));
    reg_read(ADDR_QUEUE_LEVEL, value);
    note($sformatf("post queue level %0d after 16 rows", value[8:0]));
    if (value[8:0] > 256)
      fail($sformatf("QUEUE_LEVEL reads %0d, above 256", value[8:0]));

    // End the pass by rst_n alone
    phase = "render ended by rst_n";
    clear_irq(IRQ_ALL);
    pulse_core_reset(4, 1'b1);
    wait_clk(200);
    expect_irq_clear(IRQ_ALL, "render ended by rst_n has no DONE");
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after rst_n");
  endtask

  // ====================================================================
  // 6. overrun
  // ====================================================================

  task automatic test_overrun();
    logic [31:0] value;

    init_reset();
    load_case("overrun");
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    do_sweep(1'b0);
    do_zclear();

    // Rows at one post per cycle without ROOM
    phase = "render overrun";
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    expect_status(32'h2, STATUS_BUSY_MASK, "RENDER_BUSY after RENDER");
    strict_ready[0] = 1'b1;
    clk_align();
    push_stream(1'b0, 0, dem_posts, -1);
    wait_dem_drained(2 * dem_posts + 1000, phase);
    wait_clk(8);
    strict_ready[0] = 1'b0;
    wait_irq(IRQ_RENDER | IRQ_ERROR, 400, "RENDER_DONE with ERROR after the overrun", value);
    expect_status(32'h1 << ST_OVERRUN, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the overrun");

    // W1C of OVERRUN, the frame stays invalid
    reg_write(ADDR_STATUS, 32'h1 << ST_OVERRUN);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "OVERRUN cleared by writing 1");
    clear_irq(IRQ_ALL);
    expect_irq_clear(IRQ_ALL, "IRQ_STATUS cleared by writing 1");
    do_readout(0, 1'b1, 1'b0);

    // The next render pass makes the frame valid again
    do_zclear();
    do_render(1'b0);
    do_readout(0, 1'b0, 1'b1);

    // Render after a cut render
    render_after_cut();
  endtask

  // ====================================================================
  // 7 to 11. single frames
  // ====================================================================

  // Narrow sweeps, then planes that pass the lanes' depth and albedo
  // clamps, then render timing after an odd history. The bench holds
  // twelve runs at most, so these follow the narrow sweeps in one run.
  // +history_only keeps the timing case alone, for the gate-level run.
  task automatic test_narrow();
    init_reset();
    if (!$test$plusargs("history_only")) begin
      run_frame("narrow1");
      run_frame("narrow2");
      run_frame("narrow3");
      run_frame("clamp_depth");
      run_frame("clamp_albedo");
    end
    render_after_odd_history();
  endtask

  task automatic test_single_frame(input string name);
    init_reset();
    run_frame(name);
  endtask

  task automatic test_peak();
    logic [31:0] value;
    init_reset();
    run_frame("peak");
    reg_read(ADDR_FRAG_PEAK, value);
    $display("FIGURE frag_peak %0d", value[2:0]);
    if (value[2:0] != SHADING_LANES)
      fail($sformatf("FRAG_PEAK reads %0d after the peak case, expected the lane count %0d (4.3)", value[2:0], SHADING_LANES));
  endtask

  // Sweep direction, then the sun off the row axis at its extremes and
  // on rounding ties, then renders beyond the mask extent and the full
  // extent. The bench holds twelve runs at most, so these frames follow
  // the reverse sweep in one run.
  task automatic test_reverse();
    logic [31:0] value;
    longint      done_edge;
    int          posts_left;

    init_reset();
    run_frame("reverse");
    run_frame("sun_max");
    run_frame("sun_min");
    run_frame("sun_small_pos");
    run_frame("sun_small_neg");
    run_frame("sun_tie");
    run_event_case("mask_reverse_tall");
    run_event_case("mask_beyond");
    run_event_case("mask_full");

    // A reverse sweep whose region runs two rows past the model's last row
    // receives every region row but those two. It must run to tlast and end
    // there with REGION_ERR and ERROR (4.1), not at the region's first row.
    phase = "reverse sweep past the model's last row";
    load_case("reverse");
    write_case_regs();
    reg_write(ADDR_REGION_Y0, 32'(dem_rows - region_h + 2));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_STATUS, STATUS_ERROR_MASK);
    clear_irq(IRQ_ALL);
    command(CMD_SWEEP);
    wait_clk(8);
    clk_align();
    push_stream(1'b1, 0, sweep_posts, sweep_posts - 1);
    done_edge = -1;
    posts_left = 0;
    while (done_edge < 0 && dem_queue.size() != 0) begin
      reg_read(ADDR_IRQ_STATUS, value);
      if (value[0]) begin
        done_edge  = cyc;
        posts_left = dem_queue.size();
      end
    end
    wait_dem_drained(4 * sweep_posts + 1000, phase);
    if (done_edge >= 0)
      fail($sformatf("SWEEP_DONE read at edge %0d while %0d posts of the model were still to be sent", done_edge, posts_left));
    wait_irq(IRQ_SWEEP, 4000, "SWEEP_DONE of the sweep past the model's last row", value);
    if (!value[4])
      fail("no ERROR with SWEEP_DONE of a reverse sweep whose region runs past the model's last row (4.1)");
    expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK,
                  "REGION_ERR after a reverse sweep whose region runs past the model's last row");
    reg_write(ADDR_STATUS, STATUS_ERROR_MASK);
    clear_irq(IRQ_ALL);
  endtask

  // ====================================================================
  // 10. conflicts
  // ====================================================================

  // Register file, unused addresses, read-only registers and strobes
  task automatic conflicts_registers();
    logic [11:0] unused [12] = '{12'h018, 12'h01C, 12'h03C, 12'h08C, 12'h094, 12'h0A0,
                                 12'h0A4, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    logic [11:0] readonly [4] = '{ADDR_ID, ADDR_QUEUE_LEVEL, ADDR_TRIANGLES, ADDR_FRAG_PEAK};
    logic [11:0] strobed [3] = '{ADDR_POSE_TX, ADDR_SUN_TAN, ADDR_REGION_X0};

    phase = "register file";
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_regfile("register file after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");
    reg_expect(ADDR_STATUS, 32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after reset");

    phase = "unused and read-only addresses";
    foreach (unused[i]) reg_write(unused[i], 32'hFFFF_FFFF);
    foreach (readonly[i]) reg_write(readonly[i], 32'hFFFF_FFFF);
    foreach (unused[i]) reg_expect(unused[i], 32'h0, 32'hFFFF_FFFF, "unused address reads 0");
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, 32'h1FF, "QUEUE_LEVEL after a write");
    reg_expect(ADDR_TRIANGLES, 32'h0, 32'hFFFF, "TRIANGLES after a write");
    reg_expect(ADDR_FRAG_PEAK, 32'h0, 32'h7, "FRAG_PEAK after a write");
    check_regfile("register file after writes to other addresses");

    phase = "write strobes";
    foreach (strobed[i]) begin
      for (int strb = 0; strb < 16; strb++) begin
        reg_write_strobe(strobed[i], random32(), 4'(strb));
        reg_expect(strobed[i], mirror[strobed[i][11:2]], rw_mask(strobed[i]), $sformatf("write with strobes %04b", strb));
      end
    end
    for (int i = 0; i < RW_COUNT; i++)
      if (RW_ADDRS[i] != ADDR_IRQ_ENABLE)
        reg_write(RW_ADDRS[i], random32());
    check_regfile("register file after random writes");
  endtask

  // Writes and reads that meet on the bus
  task automatic conflicts_bus();
    logic [11:0] addrs [4] = '{ADDR_SUN_TAN, ADDR_POSE_TX, ADDR_REGION_W, ADDR_CHAIN_POS};
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_value;
    logic [31:0] other_value;
    longint      aw_edge;
    longint      w_edge;
    longint      ar_edge;
    longint      write_edge;
    bit          ok;
    int          same_cycle;

    phase = "write and read of one register";
    same_cycle = 0;
    foreach (addrs[i]) begin
      for (int delay = 0; delay < 3; delay++) begin
        old_value = mirror[addrs[i][11:2]];
        new_value = random32();
        fork
          fork_write(addrs[i], new_value, delay == 2);
          begin
            if (delay == 1) @(cfg_tick);
            fork_read(addrs[i]);
          end
        join
        aw_edge    = fork_aw_edge;
        w_edge     = fork_w_edge;
        ok         = fork_write_ok;
        read_value = fork_read_value;
        ar_edge    = fork_read_edge;
        if (ok) mirror_update(addrs[i], new_value, 4'hF);
        write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
        if (ar_edge <= write_edge) begin
          if (ar_edge == write_edge) same_cycle++;
          if ((read_value & rw_mask(addrs[i])) != (old_value & rw_mask(addrs[i])))
            fail($sformatf("read of %03h at edge %0d with the write at edge %0d returned %08h, expected the old value %08h (4.7)",
                           addrs[i], ar_edge, write_edge, read_value, old_value));
        end
        reg_expect(addrs[i], mirror[addrs[i][11:2]], rw_mask(addrs[i]), "register after the write that met a read");
      end
    end
    note($sformatf("write and read of one register accepted in one cycle %0d times", same_cycle));
    if (same_cycle == 0)
      note("the slave never accepted a write and a read of one register in one cycle, so that row of 4.7 was not provoked");

    phase = "write and read of different registers";
    for (int i = 0; i < 4; i++) begin
      new_value = random32();
      fork
        fork_write(addrs[i], new_value, 0);
        fork_read(addrs[(i + 1) % 4]);
      join
      ok          = fork_write_ok;
      other_value = fork_read_value;
      if ((other_value & rw_mask(addrs[(i + 1) % 4])) != (mirror[addrs[(i + 1) % 4][11:2]] & rw_mask(addrs[(i + 1) % 4])))
        fail($sformatf("read of %03h beside a write of %03h returned %08h", addrs[(i + 1) % 4], addrs[i], other_value));
      if (ok) mirror_update(addrs[i], new_value, 4'hF);
    end
    check_regfile("register file after writes beside reads");

    phase = "address and data phases apart";
    for (int i = 0; i < 4; i++) begin
      new_value = random32();
      axi_write_timed(addrs[i], new_value, 4'hF, (i % 2) * 3, ((i + 1) % 2) * 3, aw_edge, w_edge, ok);
      if (ok) mirror_update(addrs[i], new_value, 4'hF);
    end
    check_regfile("register file after split address and data phases");
  endtask

  // Commands that meet a running command
  task automatic conflicts_commands();
    logic [31:0] value;
    logic [3:0]  pairs [6] = '{4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b0101, 4'b1111};
    longint      accept_edge;
    longint      start_windows;

    phase = "two command bits";
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    irq_must_be_low = 1'b1;
    foreach (pairs[i]) begin
      command(pairs[i]);
      expect_status(32'h1 << ST_CMD_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, $sformatf("command bits %04b", pairs[i]));
      reg_expect(ADDR_IRQ_STATUS, {27'h0, IRQ_ERROR}, 32'h1F, $sformatf("IRQ_STATUS after command bits %04b", pairs[i]));
      reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
      expect_status(32'h0, STATUS_ERROR_MASK, "CMD_ERR cleared by writing 1");
    end
    irq_must_be_low = 1'b0;
    reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_ERROR});
    wait_clk(8);
    @(negedge clk);
    if (!cfg_irq) fail("cfg_irq low with ERROR set and enabled");
    clear_irq(IRQ_ALL);
    wait_clk(8);
    @(negedge clk);
    if (cfg_irq) fail("cfg_irq high after IRQ_STATUS was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    load_case("small");
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);

    // Commands while a sweep is armed, parameter writes while it runs
    phase = "commands while the sweep is armed";
    clear_irq(IRQ_ALL);
    command(CMD_SWEEP);
    for (int i = 0; i < 3; i++) begin
      command(i == 0 ? CMD_ZCLEAR : i == 1 ? CMD_SWEEP : CMD_RENDER);
      expect_status(32'h1 | (32'h1 << ST_CMD_ERR), STATUS_BUSY_MASK | STATUS_ERROR_MASK, "command while the sweep is armed");
      reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
    end
    clear_irq(IRQ_ALL);
    clk_align();
    push_stream(1'b1, 0, sweep_posts, -1);
    wait_dem_accepted(dem_accept_count + 20, 2000, phase);
    reg_write(ADDR_REGION_W, 32'h1);
    reg_write(ADDR_REGION_X0, 32'h5);
    reg_write(ADDR_SUN_TAN, 32'hFFFF);
    reg_write(ADDR_DEM_ROWS, 32'h3);
    reg_write(ADDR_SWEEP_DIR, 32'h1);
    wait_dem_drained(4 * sweep_posts + 1000, phase);
    wait_irq(IRQ_SWEEP, 4000, "SWEEP_DONE after parameter writes", value);
    if (value[4]) fail("ERROR with the SWEEP_DONE");
    check_regfile("parameters written during the sweep are stored");
    clear_irq(IRQ_ALL);
    write_case_regs();
    reg_write(ADDR_CHAIN_POS, 32'h0);

    // cfg_irq with the bus idle, and a command during the clear
    phase = "cfg_irq with the bus idle";
    reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_ZCLEAR});
    command(CMD_ZCLEAR);
    command(CMD_SWEEP);
    expect_status(32'h8 | (32'h1 << ST_CMD_ERR), STATUS_BUSY_MASK | STATUS_ERROR_MASK, "SWEEP while the clear runs");
    reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
    clear_irq(IRQ_ERROR);
    irq_rise_edge = -1;
    accept_edge = cyc;
    while (irq_rise_edge < 0 && cyc < accept_edge + 2000) @(clk_tick);
    if (irq_rise_edge < 0)
      fail("cfg_irq did not rise for ZCLEAR_DONE with the bus idle");
    else if (bus_last_active >= accept_edge + 2)
      fail("bench error: the bus was not idle while waiting for cfg_irq");
    else
      note($sformatf("cfg_irq rose at edge %0d with the bus idle since edge %0d", irq_rise_edge, bus_last_active));
    clear_irq(IRQ_ALL);
    wait_clk(4);
    @(negedge clk);
    if (cfg_irq) fail("cfg_irq high after ZCLEAR_DONE was cleared");
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the clear: the SWEEP was ignored");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // READOUT and ZCLEAR while the render runs, parameter writes
    phase = "commands while the render runs";
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    command(CMD_READOUT);
    expect_status(32'h2 | (32'h1 << ST_CMD_ERR), STATUS_BUSY_MASK | STATUS_ERROR_MASK, "READOUT while the render runs");
    reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
    command(CMD_ZCLEAR);
    expect_status(32'h2 | (32'h1 << ST_CMD_ERR), STATUS_BUSY_MASK | STATUS_ERROR_MASK, "ZCLEAR while the render runs");
    reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
    reg_expect(ADDR_IRQ_STATUS, {27'h0, IRQ_ERROR}, 32'h1F, "ERROR raised with CMD_ERR");
    clear_irq(IRQ_ALL);
    tri_expected = int'(case_meta[1]);
    start_poller(1'b0);
    sender_busy = 1'b1;
    fork
      fork_render_stream("render stream with parameter writes");
    join_none
    wait_dem_accepted(dem_accept_count + 40, 4000, phase);
    reg_write(ADDR_POSE_R00, 32'h0000_7FFF);
    reg_write(ADDR_POSE_TX, 32'h0012_3456);
    reg_write(ADDR_FOCAL, 32'h0000_0010);
    reg_write(ADDR_SUN_X, 32'h0000_C000);
    reg_write(ADDR_REGION_W, 32'h0000_0002);
    reg_write(ADDR_ZNEAR, 32'h00FF_FFFF);
    wait_sender(100000, phase);
    wait_irq(IRQ_RENDER, 40 * tri_expected + 20000, "RENDER_DONE", value);
    stop_poller();
    if (value[4:0] != IRQ_RENDER) fail($sformatf("IRQ_STATUS %02h after the render, expected RENDER_DONE alone", value[4:0]));
    check_regfile("parameters written during the render are stored");
    clear_irq(IRQ_ALL);
    reg_expect(ADDR_TRIANGLES, case_meta[1], 32'hFFFF, "TRIANGLES after the render");
    write_case_regs();

    // Commands while a readout waits for its upstream window
    phase = "commands while the readout waits";
    reg_write(ADDR_CHAIN_POS, 32'h1);
    own_beats.delete();
    own_allowed = 1'b1;
    command(CMD_READOUT);
    command(CMD_RENDER);
    expect_status(32'h4 | (32'h1 << ST_CMD_ERR), STATUS_BUSY_MASK | STATUS_ERROR_MASK, "RENDER while the readout waits");
    reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
    command(CMD_READOUT);
    expect_status(32'h4 | (32'h1 << ST_CMD_ERR), STATUS_BUSY_MASK | STATUS_ERROR_MASK, "READOUT while the readout waits");
    reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
    clear_irq(IRQ_ALL);
    wait_clk(100);
    if (own_beats.size() != 0) fail("own window sent before the upstream window at chain position 1");
    start_windows = upstream_windows;
    push_upstream_window(4096);
    wait_irq(IRQ_READOUT, 20000, "READOUT_DONE at chain position 1", value);
    wait_clk(8);
    own_allowed = 1'b0;
    if (value[4]) fail("ERROR with READOUT_DONE");
    if (own_beats.size() > 0 && own_beats[0].windows_before != start_windows + 1)
      fail($sformatf("own window after %0d upstream windows, expected 1", own_beats[0].windows_before - start_windows));
    check_window(1, 1'b0, 1'b1, "window at chain position 1");
    clear_irq(IRQ_ALL);
    reg_write(ADDR_CHAIN_POS, 32'h0);
  endtask

  // IRQ_STATUS cleared as its event arrives. A plain clear first gives the
  // cycles from the accepted write to the fall of cfg_irq. The event and the
  // clear pass the same register and cfg_irq path, so a clear at edge W
  // reaches the bit at the same edge as an event whose cfg_irq rise is seen at
  // W + fall_delay. The bit must stay set when the clear reaches it no later.
  task automatic conflicts_irq_race();
    longint      accept_edge;
    longint      event_delay;
    longint      fall_delay;
    longint      target;
    longint      aw_edge;
    longint      w_edge;
    longint      clear_edge;
    longint      event_edge;
    bit          ok;
    bit          seen;
    bit          expected;
    logic [31:0] value;

    phase = "IRQ_STATUS clear against its event";
    reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_ZCLEAR});
    clear_irq(IRQ_ALL);
    irq_rise_edge = -1;
    command_timed(CMD_ZCLEAR, accept_edge);
    while (irq_rise_edge < 0 && cyc < accept_edge + 2000) @(clk_tick);
    if (irq_rise_edge < 0) begin
      fail("ZCLEAR_DONE not seen on cfg_irq");
      return;
    end
    event_delay = irq_rise_edge - accept_edge;
    wait_clk(20);
    irq_fall_edge = -1;
    axi_write_timed(ADDR_IRQ_STATUS, {27'h0, IRQ_ZCLEAR}, 4'hF, 0, 0, aw_edge, w_edge, ok);
    clear_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
    while (irq_fall_edge < 0 && cyc < clear_edge + 40) @(clk_tick);
    fall_delay = irq_fall_edge - clear_edge;
    note($sformatf("cfg_irq rises %0d cycles after the ZCLEAR command and falls %0d cycles after a clear", event_delay, fall_delay));
    if (irq_fall_edge < clear_edge || fall_delay > 12) begin
      fail($sformatf("cfg_irq did not fall within 12 cycles of the IRQ_STATUS clear at edge %0d", clear_edge));
      return;
    end

    for (int delta = -8; delta <= 4; delta += 2) begin
      irq_rise_edge = -1;
      command_timed(CMD_ZCLEAR, accept_edge);
      irq_seen = 1'b0;
      target = accept_edge + event_delay + delta - fall_delay;
      while (cyc < target - 2) @(cfg_tick);
      axi_write_timed(ADDR_IRQ_STATUS, {27'h0, IRQ_ZCLEAR}, 4'hF, 0, 0, aw_edge, w_edge, ok);
      clear_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      wait_clk(40);
      seen       = irq_seen;
      event_edge = irq_rise_edge;
      reg_read(ADDR_IRQ_STATUS, value);
      note($sformatf("ZCLEAR_DONE clear at edge %0d reaches the bit with an event seen at edge %0d, cfg_irq rose at edge %0d, bit afterwards %0d",
                     clear_edge, clear_edge + fall_delay, event_edge, value[3]));
      if (!value[3] && !seen) begin
        fail($sformatf("ZCLEAR_DONE lost: cleared at edge %0d as the event arrived, neither IRQ_STATUS nor cfg_irq showed it (4.7)",
                       clear_edge));
      end else if (event_edge >= 0) begin
        expected = (clear_edge + fall_delay <= event_edge);
        if (value[3] != expected)
          fail($sformatf("ZCLEAR_DONE %0d after a clear accepted at edge %0d and an event seen on cfg_irq at edge %0d; a clear that reaches the bit %s the event must leave it %s (4.7)",
                         value[3], clear_edge, event_edge,
                         expected ? "in the same cycle as or before" : "after",
                         expected ? "set" : "clear"));
      end
      clear_irq(IRQ_ALL);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Sticky CMD_ERR cleared near the cycle it is set
  task automatic conflicts_sticky_race();
    longint      aw_edge;
    longint      w_edge;
    longint      command_edge;
    longint      clear_edge;
    bit          ok;
    bit          cleared_once;
    logic [31:0] value;

    phase = "sticky CMD_ERR clear against its setting";
    cleared_once = 1'b0;
    for (int delay = 0; delay < 8; delay++) begin
      axi_write_timed(ADDR_CONTROL, {28'h0, CMD_SWEEP | CMD_ZCLEAR}, 4'hF, 0, 0, aw_edge, w_edge, ok);
      command_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      axi_write_timed(ADDR_STATUS, 32'h1 << ST_CMD_ERR, 4'hF, delay, delay, aw_edge, w_edge, ok);
      clear_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      wait_clk(20);
      read_status(value);
      note($sformatf("CMD_ERR set by the command at edge %0d, cleared at edge %0d: reads %0d", command_edge, clear_edge, value[ST_CMD_ERR]));
      if (!value[ST_CMD_ERR]) cleared_once = 1'b1;
      else if (cleared_once)
        fail($sformatf("CMD_ERR survived a later clear (edge %0d after the command at %0d) although an earlier one cleared it",
                       clear_edge, command_edge));
      if (value[3:0] != 0) fail($sformatf("two command bits started a command, STATUS %08h", value));
      reg_expect(ADDR_IRQ_STATUS, {27'h0, IRQ_ERROR}, 32'h1F, "ERROR raised with CMD_ERR");
      reg_write(ADDR_STATUS, 32'h1 << ST_CMD_ERR);
      clear_irq(IRQ_ALL);
    end
    if (!cleared_once) fail("CMD_ERR was never cleared by writing 1");
  endtask

  // Model ending before the last region post
  task automatic conflicts_region_error();
    logic [31:0] value;
    int          cut;

    phase = "sweep with the model cut short";
    clear_irq(IRQ_ALL);
    command(CMD_SWEEP);
    wait_clk(8);
    cut = sweep_posts / 2;
    clk_align();
    push_stream(1'b1, 0, cut - 1, -1);
    dem_queue.push_back({1'b0, 1'b1, case_sweep[cut - 1][31:0]});
    wait_dem_drained(2000, phase);
    wait_irq(IRQ_SWEEP | IRQ_ERROR, 400, "SWEEP_DONE with ERROR at an early tlast", value);
    expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "REGION_ERR after the sweep");
    reg_write(ADDR_STATUS, 32'h1 << ST_REGION_ERR);
    clear_irq(IRQ_ALL);

    phase = "render with the model cut short";
    do_zclear();
    clear_irq(IRQ_ALL);
    command(CMD_RENDER);
    wait_clk(8);
    cut = dem_posts / 2;
    clk_align();
    push_stream(1'b0, 0, cut - 1, -1);
    dem_queue.push_back({1'b0, 1'b1, case_dem[cut - 1][31:0]});
    wait_dem_drained(2000, phase);
    wait_irq(IRQ_RENDER | IRQ_ERROR, 20000, "RENDER_DONE with ERROR at an early tlast", value);
    expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "REGION_ERR after the render");
    reg_write(ADDR_STATUS, 32'h1 << ST_REGION_ERR);
    clear_irq(IRQ_ALL);
    do_readout(0, 1'b1, 1'b0);
  endtask

  task automatic test_conflicts();
    init_reset();
    conflicts_registers();
    conflicts_bus();
    conflicts_commands();
    conflicts_irq_race();
    conflicts_sticky_race();
    conflicts_region_error();
    run_event_case("mask_region_err");
    run_event_case("mask_idle_err");
  endtask

  // ====================================================================
  // 12. readout_chain
  // ====================================================================

  task automatic test_readout_chain();
    logic [31:0] value;
    longint      start_windows;
    longint      accept_edge;
    longint      delay;

    init_reset();
    load_case("small");
    write_case_regs();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    do_sweep(1'b0);
    do_zclear();
    do_render(1'b0);

    // Own window after exactly CHAIN_POS upstream windows
    for (int position = 1; position <= 3; position++) begin
      phase = $sformatf("readout at chain position %0d", position);
      reg_write(ADDR_CHAIN_POS, position);
      clear_irq(IRQ_ALL);
      own_beats.delete();
      own_allowed = 1'b1;
      command(CMD_READOUT);
      expect_status(32'h4, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "READOUT_BUSY while waiting");
      wait_clk(100);
      if (own_beats.size() != 0) fail("own window sent before any upstream window");
      start_windows = upstream_windows;
      for (int w = 0; w < position; w++) push_upstream_window(4096);
      wait_irq(IRQ_READOUT, 4096 * (position + 1) + 4000, "READOUT_DONE", value);
      wait_clk(8);
      own_allowed = 1'b0;
      if (own_beats.size() > 0) begin
        if (own_beats[0].windows_before != start_windows + position)
          fail($sformatf("own window started after %0d upstream windows, expected %0d (4.5)",
                         own_beats[0].windows_before - start_windows, position));
        delay = longint'(own_beats[0].edge_no) - upstream_tlast_edge;
        note($sformatf("own window follows the last upstream pixel after %0d cycles", delay));
        if (delay > 40) fail($sformatf("own window started %0d cycles after the count was reached", delay));
      end
      check_window(position, 1'b0, 1'b1, $sformatf("window at chain position %0d", position));
      clear_irq(IRQ_ALL);
    end

    // Late command: the windows have passed already
    phase = "late READOUT";
    reg_write(ADDR_CHAIN_POS, 32'h2);
    start_windows = upstream_windows;
    push_upstream_window(4096);
    push_upstream_window(4096);
    wait_ro_drained(20000, phase);
    wait_clk(20);
    clear_irq(IRQ_ALL);
    own_beats.delete();
    own_allowed = 1'b1;
    command_timed(CMD_READOUT, accept_edge);
    wait_irq(IRQ_READOUT, 8000, "READOUT_DONE of the late command", value);
    wait_clk(8);
    own_allowed = 1'b0;
    if (own_beats.size() > 0) begin
      delay = longint'(own_beats[0].edge_no) - accept_edge;
      note($sformatf("late READOUT: first pixel %0d cycles after the command", delay));
      if (delay > 40) fail($sformatf("late READOUT sent its window %0d cycles after the command, expected at once", delay));
    end
    check_window(2, 1'b0, 1'b1, "window of the late READOUT");
    clear_irq(IRQ_ALL);

    // West beats while the own window is sent
    phase = "west beats while the window is sent";
    reg_write(ADDR_CHAIN_POS, 32'h0);
    own_beats.delete();
    own_allowed = 1'b1;
    command(CMD_READOUT);
    wait_own_beats(200, 8000, phase);
    for (int i = 0; i < 5; i++) ro_queue.push_back({1'b0, i == 4, 16'h0, 16'(random32())});
    wait_irq(IRQ_READOUT, 8000, "READOUT_DONE with west beats", value);
    wait_clk(8);
    own_allowed = 1'b0;
    check_window(0, 1'b0, 1'b1, "window with west beats passed first");
    if (value[4]) fail("ERROR raised by CHAIN_ERR, which is not an ERROR event (5)");
    expect_status(32'h1 << ST_CHAIN_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "CHAIN_ERR after west beats during the window");
    reg_write(ADDR_STATUS, 32'h1 << ST_CHAIN_ERR);
    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "CHAIN_ERR cleared by writing 1");
    clear_irq(IRQ_ALL);
  endtask
