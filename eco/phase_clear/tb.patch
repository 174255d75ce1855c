diff -ruN a/tb/pir_tb_tests.svh b/tb/pir_tb_tests.svh
--- a/tb/pir_tb_tests.svh
+++ b/tb/pir_tb_tests.svh
@@ -231,6 +231,150 @@
   endtask
 
   // ====================================================================
+  // Render timing after earlier passes
+  // ====================================================================
+
+  // Both cases fit the post queue, so their streams go unpaced. A
+  // completed render of narrow2 leaves setup's cycle pairing odd whatever
+  // the gap, and a tlast on its post 20 ends it by REGION_ERR in a cycle
+  // that would leave the pairing odd too, had the abort not reset setup.
+  localparam string TIMED_CASE = "narrow3";
+  localparam string ODD_CASE   = "narrow2";
+  localparam int    TIMED_GAP  = 16;
+  localparam int    CUT_POST   = 20;
+
+  longint timed_cycles      = -1;
+  int     timed_levels      [$];
+  longint timed_offsets     [$];
+  longint reference_cycles  = -1;
+  int     reference_levels  [$];
+  longint reference_offsets [$];
+  string  phase_title       = "";
+
+  // Render of the loaded case, its stream sent TIMED_GAP cycles after the
+  // command's acceptance and ended by tlast on post number cut when that
+  // is above 0. The pass is timed to the rise of cfg_irq for RENDER_DONE,
+  // which follows the cfg_clk edges, so the count moves in steps of two
+  // cycles. QUEUE_LEVEL is read back to back until then.
+  task automatic timed_render(input int cut);
+    longint      accept_edge;
+    longint      read_edge;
+    logic [31:0] value;
+    bit          ok;
+    timed_levels.delete();
+    timed_offsets.delete();
+    clear_irq(IRQ_ALL);
+    reg_write(ADDR_IRQ_ENABLE, {27'h0, IRQ_RENDER});
+    irq_rise_edge = -1;
+    command_timed(CMD_RENDER, accept_edge);
+    while (cyc < accept_edge + TIMED_GAP) @(clk_tick);
+    if (cut > 0) begin
+      push_stream(1'b0, 0, cut - 1, -1);
+      dem_queue.push_back({1'b0, 1'b1, case_dem[cut - 1][31:0]});
+    end else begin
+      push_stream(1'b0, 0, dem_posts, -1);
+    end
+
+    while (irq_rise_edge < 0 && cyc < accept_edge + 20000) begin
+      axi_read_timed(ADDR_QUEUE_LEVEL, value, read_edge, ok);
+      if (!ok) fail("QUEUE_LEVEL read abandoned");
+      timed_levels.push_back(int'(value[8:0]));
+      timed_offsets.push_back(read_edge - accept_edge);
+    end
+    timed_cycles = irq_rise_edge - accept_edge;
+    if (irq_rise_edge < 0) fail("RENDER_DONE not seen on cfg_irq within 20000 cycles");
+    wait_dem_drained(1000, phase);
+
+    reg_read(ADDR_IRQ_STATUS, value);
+    if (cut > 0) begin
+      if (value[4:0] != (IRQ_RENDER | IRQ_ERROR))
+        fail($sformatf("IRQ_STATUS %02h after the render cut by tlast, expected RENDER_DONE and ERROR", value[4:0]));
+      expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "REGION_ERR after the render cut by tlast");
+      reg_write(ADDR_STATUS, 32'h1 << ST_REGION_ERR);
+    end else begin
+      if (value[4:0] != IRQ_RENDER)
+        fail($sformatf("IRQ_STATUS %02h after the render, expected RENDER_DONE alone", value[4:0]));
+      reg_expect(ADDR_TRIANGLES, case_meta[1], 32'hFFFF, "TRIANGLES after the render");
+    end
+    clear_irq(IRQ_ALL);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the timed render");
+  endtask
+
+  task automatic timed_case_render(input string name, input int cut);
+    load_case(name);
+    write_case_regs();
+    do_zclear();
+    phase = $sformatf("%s (%s)", phase_title, name);
+    timed_render(cut);
+  endtask
+
+  // Figures of the render from reset
+  task automatic reference_render();
+    phase_title = "render from reset";
+    phase = phase_title;
+    pulse_core_reset(4, 1'b0);
+    wait_clk(20);
+    timed_case_render(TIMED_CASE, 0);
+    reference_cycles  = timed_cycles;
+    reference_levels  = timed_levels;
+    reference_offsets = timed_offsets;
+    note($sformatf("%s: %0d cycles from acceptance to RENDER_DONE, %0d QUEUE_LEVEL reads",
+                   phase, reference_cycles, reference_levels.size()));
+  endtask
+
+  // Timed render against the render from reset (4.3)
+  task automatic compare_with_reference();
+    int differing;
+    int first;
+    note($sformatf("%s: %0d cycles from acceptance to RENDER_DONE, %0d from reset",
+                   phase, timed_cycles, reference_cycles));
+    if (timed_cycles != reference_cycles)
+      fail($sformatf("%0d cycles from acceptance to RENDER_DONE, %0d in the render from reset (4.3)",
+                     timed_cycles, reference_cycles));
+    if (timed_offsets.size() != reference_offsets.size()) begin
+      fail($sformatf("%0d QUEUE_LEVEL reads, %0d in the render from reset", timed_offsets.size(), reference_offsets.size()));
+      return;
+    end
+    differing = 0;
+    first     = -1;
+    foreach (timed_levels[i]) begin
+      if (timed_offsets[i] != reference_offsets[i]) begin
+        fail($sformatf("bench error: QUEUE_LEVEL read %0d taken %0d cycles after acceptance, %0d in the render from reset",
+                       i, timed_offsets[i], reference_offsets[i]));
+        return;
+      end
+      if (timed_levels[i] != reference_levels[i]) begin
+        differing++;
+        if (first < 0) first = i;
+      end
+    end
+    if (differing != 0)
+      fail($sformatf("QUEUE_LEVEL read %0d cycles after acceptance gives %0d, %0d in the render from reset (%0d of %0d reads differ) (4.3)",
+                     timed_offsets[first], timed_levels[first], reference_levels[first], differing, timed_levels.size()));
+  endtask
+
+  // Completed render with an odd pairing, then the timed case
+  task automatic render_after_odd_history();
+    reference_render();
+    phase_title = "completed render before the timed one";
+    timed_case_render(ODD_CASE, 0);
+    phase_title = "render after an odd history";
+    timed_case_render(TIMED_CASE, 0);
+    compare_with_reference();
+  endtask
+
+  // Render cut by REGION_ERR, then the timed case
+  task automatic render_after_cut();
+    reference_render();
+    phase_title = "render cut by REGION_ERR";
+    timed_case_render(ODD_CASE, CUT_POST);
+    phase_title = "render after a cut render";
+    timed_case_render(TIMED_CASE, 0);
+    compare_with_reference();
+  endtask
+
+  // ====================================================================
   // 1. workload
   // ====================================================================
 
@@ -890,6 +1034,9 @@
     do_zclear();
     do_render(1'b0);
     do_readout(0, 1'b0, 1'b1);
+
+    // Render after a cut render
+    render_after_cut();
   endtask
 
   // ====================================================================
@@ -897,15 +1044,19 @@
   // ====================================================================
 
   // Narrow sweeps, then planes that pass the lanes' depth and albedo
-  // clamps. The bench holds twelve runs at most, so the clamp frames
-  // follow the narrow sweeps in one run.
+  // clamps, then render timing after an odd history. The bench holds
+  // twelve runs at most, so these follow the narrow sweeps in one run.
+  // +history_only keeps the timing case alone, for the gate-level run.
   task automatic test_narrow();
     init_reset();
-    run_frame("narrow1");
-    run_frame("narrow2");
-    run_frame("narrow3");
-    run_frame("clamp_depth");
-    run_frame("clamp_albedo");
+    if (!$test$plusargs("history_only")) begin
+      run_frame("narrow1");
+      run_frame("narrow2");
+      run_frame("narrow3");
+      run_frame("clamp_depth");
+      run_frame("clamp_albedo");
+    end
+    render_after_odd_history();
   endtask
 
   task automatic test_single_frame(input string name);
