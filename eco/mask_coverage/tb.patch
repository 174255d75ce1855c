diff -ruN a/tb/pir_tb_tasks.svh b/tb/pir_tb_tasks.svh
--- a/tb/pir_tb_tasks.svh
+++ b/tb/pir_tb_tasks.svh
@@ -378,6 +378,7 @@
   localparam int MAX_POSTS = 32768;
   localparam logic [35:0] POST_END = 36'hF_FFFF_FFFF;
   localparam logic [43:0] REG_END  = 44'hFFF_FFFF_FFFF;
+  localparam logic [47:0] EVENT_END = 48'hFFFF_FFFF_FFFF;
 
   string       case_name = "";
   logic [43:0] case_regs   [0:255];
@@ -386,6 +387,7 @@
   logic [35:0] case_sweep  [0:MAX_POSTS-1];
   logic [11:0] case_window [0:4095];
   logic [31:0] case_meta   [0:7];
+  logic [47:0] case_events [0:63];
   int          dem_posts   = 0;
   int          sweep_posts = 0;
   int          region_x0, region_y0, region_w, region_h;
@@ -414,6 +416,7 @@
     foreach (case_sweep[i])  case_sweep[i]  = POST_END;
     foreach (case_window[i]) case_window[i] = '0;
     foreach (case_meta[i])   case_meta[i]   = '0;
+    foreach (case_events[i]) case_events[i] = EVENT_END;
     $readmemh({dir, "regs.hex"},      case_regs);
     $readmemh({dir, "dem.hex"},       case_dem);
     $readmemh({dir, "dem_sweep.hex"}, case_sweep);
@@ -421,6 +424,8 @@
     $readmemh({dir, "meta.hex"},      case_meta);
     if (file_exists({dir, "regs_render.hex"}))
       $readmemh({dir, "regs_render.hex"}, case_render);
+    if (file_exists({dir, "events.hex"}))
+      $readmemh({dir, "events.hex"}, case_events);
     case_name = name;
 
     dem_posts = 0;
diff -ruN a/tb/pir_tb_tests.svh b/tb/pir_tb_tests.svh
--- a/tb/pir_tb_tests.svh
+++ b/tb/pir_tb_tests.svh
@@ -7,7 +7,7 @@
       "workload":      return 300000;
       "readout_chain": return 150000;
       "conflicts":     return 150000;
-      "reverse":       return 150000;
+      "reverse":       return 300000;
       default:         return 100000;
     endcase
   endfunction
@@ -107,6 +107,130 @@
   endtask
 
   // ====================================================================
+  // Cases with events
+  // ====================================================================
+
+  // Event codes of events.hex
+  localparam logic [3:0] EVENT_REGS       = 4'h0;
+  localparam logic [3:0] EVENT_WRITE      = 4'h1;
+  localparam logic [3:0] EVENT_SWEEP      = 4'h2;
+  localparam logic [3:0] EVENT_SWEEP_CUT  = 4'h3;
+  localparam logic [3:0] EVENT_SWEEP_LAST = 4'h4;
+  localparam logic [3:0] EVENT_RESET      = 4'h5;
+  localparam logic [3:0] EVENT_CFG_RESET  = 4'h6;
+  localparam logic [3:0] EVENT_IDLE       = 4'h7;
+
+  // Sweep cut by rst_n at its minimum length once the given posts are taken
+  task automatic sweep_cut_by_reset(input int posts);
+    longint start_count;
+    phase = $sformatf("%s sweep cut by rst_n", case_name);
+    clear_irq(IRQ_ALL);
+    command(CMD_SWEEP);
+    wait_clk(8);
+    clk_align();
+    start_count = dem_accept_count;
+    push_stream(1'b1, 0, sweep_posts, -1);
+    wait_dem_accepted(start_count + posts, 2 * posts + 1000, phase);
+    fork
+      pulse_core_reset(4, 1'b0);
+    join_none
+    wait_clk(2);
+    stop_dem_stream();
+    wait_dem_drained(1000, phase);
+    wait_clk(100);
+    expect_irq_clear(IRQ_ALL, "the sweep cut by rst_n ends without DONE");
+    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the sweep cut by rst_n");
+  endtask
+
+  // Sweep on the first posts of the stream, the last with tlast
+  task automatic sweep_ended_early(input int posts);
+    logic [31:0] value;
+    phase = $sformatf("%s sweep ended by tlast", case_name);
+    clear_irq(IRQ_ALL);
+    command(CMD_SWEEP);
+    wait_clk(8);
+    clk_align();
+    push_stream(1'b1, 0, posts - 1, -1);
+    dem_queue.push_back({1'b0, 1'b1, case_sweep[posts - 1][31:0]});
+    wait_dem_drained(2 * posts + 1000, phase);
+    wait_irq(IRQ_SWEEP | IRQ_ERROR, 400, "SWEEP_DONE with ERROR at an early tlast", value);
+    expect_status(32'h1 << ST_REGION_ERR, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "REGION_ERR after the sweep");
+    reg_write(ADDR_STATUS, 32'h1 << ST_REGION_ERR);
+    clear_irq(IRQ_ALL);
+  endtask
+
+  // The registers of regs.hex and the events in order, then clear, render
+  // and readout against the model's window. FRAME_ERR is expected while
+  // the last sweep since rst_n ended by REGION_ERR (3.2).
+  task automatic run_event_case(input string name);
+    logic [3:0]  code;
+    logic [11:0] addr;
+    logic [31:0] data;
+    bit          sweep_error;
+    load_case(name);
+    phase = $sformatf("%s registers", name);
+    if (case_events[0] == EVENT_END)
+      fail($sformatf("case %s has no events", name));
+    write_case_regs();
+    reg_write(ADDR_CHAIN_POS, 32'h0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    sweep_error = 1'b0;
+    for (int i = 0; i < 64 && case_events[i] != EVENT_END; i++) begin
+      code = case_events[i][47:44];
+      addr = case_events[i][43:32];
+      data = case_events[i][31:0];
+      case (code)
+        EVENT_REGS: begin
+          write_case_regs();
+          for (int k = 0; k < 256 && case_regs[k] != REG_END; k++)
+            take_case_parameter(case_regs[k]);
+        end
+        EVENT_WRITE: begin
+          reg_write(addr, data);
+          take_case_parameter({addr, data});
+        end
+        EVENT_SWEEP: begin
+          do_sweep(1'b0);
+          sweep_error = 1'b0;
+        end
+        EVENT_SWEEP_CUT: begin
+          sweep_cut_by_reset(int'(data));
+          sweep_error = 1'b0;
+        end
+        EVENT_SWEEP_LAST: begin
+          sweep_ended_early(int'(data));
+          sweep_error = 1'b1;
+        end
+        EVENT_RESET: begin
+          phase = $sformatf("%s rst_n alone", case_name);
+          pulse_core_reset(int'(data), 1'b0);
+          wait_clk(20);
+          sweep_error = 1'b0;
+          expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after rst_n alone");
+          check_regfile("register file kept through rst_n alone");
+        end
+        EVENT_CFG_RESET: begin
+          phase = $sformatf("%s cfg_rst_n alone", case_name);
+          pulse_cfg_reset(int'(data));
+          wait_clk(4);
+          mirror_clear();
+          region_x0 = 0; region_y0 = 0; region_w = 0; region_h = 0;
+          dem_rows = 0; sweep_dir = 0;
+          check_regfile("register file cleared by cfg_rst_n alone");
+        end
+        EVENT_IDLE: begin
+          phase = $sformatf("%s idle", case_name);
+          wait_clk(longint'(data));
+        end
+        default: fail($sformatf("case %s: unknown event %012h", name, case_events[i]));
+      endcase
+    end
+    do_zclear();
+    do_render(1'b0);
+    do_readout(0, sweep_error, 1'b1);
+  endtask
+
+  // ====================================================================
   // 1. workload
   // ====================================================================
 
@@ -174,7 +298,6 @@
   task automatic test_reset_core();
     longint      first_low;
     longint      accept_edge;
-    longint      start_count;
     logic [31:0] value;
 
     init_reset();
@@ -256,7 +379,9 @@
     check_regfile("register file kept through rst_n in mid-render");
     clear_irq(IRQ_ALL);
 
-    // Whole render, then a readout cut by rst_n
+    // Whole render, then a readout cut by rst_n. The rst_n in mid-render
+    // left the mask extent invalid, so the frame sweeps again first.
+    do_sweep(1'b0);
     do_render(1'b0);
     phase = "rst_n in mid-readout";
     clear_irq(IRQ_ALL);
@@ -285,29 +410,10 @@
     // A clean frame
     run_frame("small");
 
-    // Same sweep again, cut by rst_n about five posts into the last row,
-    // where columns 8 to 15 are shadowed. A cut sweep keeps the mask bits
-    // of the posts it never took, and the clean frame's window must return.
-    phase = "rst_n in the last row of a repeated sweep";
-    clear_irq(IRQ_ALL);
-    command(CMD_SWEEP);
-    wait_clk(8);
-    clk_align();
-    start_count = dem_accept_count;
-    push_stream(1'b1, 0, sweep_posts, -1);
-    wait_dem_accepted(start_count + (region_h - 1) * region_w + 9, 2000, phase);
-    fork
-      pulse_core_reset(4, 1'b0);
-    join_none
-    wait_clk(2);
-    stop_dem_stream();
-    wait_dem_drained(1000, phase);
-    wait_clk(100);
-    expect_irq_clear(IRQ_ALL, "the repeated sweep cut by rst_n ends without DONE");
-    expect_status(32'h0, STATUS_BUSY_MASK | STATUS_ERROR_MASK, "STATUS after the repeated sweep cut by rst_n");
-    do_zclear();
-    do_render(1'b0);
-    do_readout(0, 1'b0, 1'b1);
+    // rst_n alone after a clean sweep, and rst_n in mid-sweep, each before
+    // a render that lights every post
+    run_event_case("mask_reset_core");
+    run_event_case("mask_reset_mid");
   endtask
 
   // ====================================================================
@@ -439,6 +545,9 @@
     check_window(0, 1'b0, 1'b1, "window sent through cfg_rst_n");
     clear_irq(IRQ_ALL);
     check_regfile("register file at the end");
+
+    // cfg_rst_n alone between a sweep and its render keeps the mask extent
+    run_event_case("mask_reset_cfg");
   endtask
 
   // ====================================================================
@@ -815,8 +924,9 @@
   endtask
 
   // Sweep direction, then the sun off the row axis at its extremes and
-  // on rounding ties. The bench holds twelve runs at most, so the sun
-  // frames follow the reverse sweep in one run.
+  // on rounding ties, then renders beyond the mask extent and the full
+  // extent. The bench holds twelve runs at most, so these frames follow
+  // the reverse sweep in one run.
   task automatic test_reverse();
     init_reset();
     run_frame("reverse");
@@ -825,6 +935,9 @@
     run_frame("sun_small_pos");
     run_frame("sun_small_neg");
     run_frame("sun_tie");
+    run_event_case("mask_reverse_tall");
+    run_event_case("mask_beyond");
+    run_event_case("mask_full");
   endtask
 
   // ====================================================================
@@ -1231,6 +1344,8 @@
     conflicts_irq_race();
     conflicts_sticky_race();
     conflicts_region_error();
+    run_event_case("mask_region_err");
+    run_event_case("mask_idle_err");
   endtask
 
   // ====================================================================
