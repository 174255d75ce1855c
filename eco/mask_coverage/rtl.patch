diff -ruN a/rtl/arawana_pir.sv b/rtl/arawana_pir.sv
--- a/rtl/arawana_pir.sv
+++ b/rtl/arawana_pir.sv
@@ -225,6 +225,9 @@
   logic                chain_err;
   logic                tri_count_pulse;
   logic                render_abort;
+  logic [7:0]          mask_extent_w;
+  logic [7:0]          mask_extent_h;
+  logic                mask_extent_valid;
   logic [1:0]          chain_pos;
   logic                frame_err;
   logic [11:0]         region_x0;
@@ -299,6 +302,9 @@
     .chain_err            (chain_err),
     .tri_count_pulse      (tri_count_pulse),
     .render_abort         (render_abort),
+    .mask_extent_w        (mask_extent_w),
+    .mask_extent_h        (mask_extent_h),
+    .mask_extent_valid    (mask_extent_valid),
     .sweep_clock_enable   (sweep_clock_enable),
     .front_clock_enable   (front_clock_enable),
     .render_clock_enable  (render_clock_enable),
@@ -477,6 +483,9 @@
     .render_start (render_start),
     .region_w     (region_w),
     .region_h     (region_h),
+    .mask_extent_w     (mask_extent_w),
+    .mask_extent_h     (mask_extent_h),
+    .mask_extent_valid (mask_extent_valid),
     .post_valid   (post_valid),
     .post_ready   (post_ready),
     .post_height  (post_height),
diff -ruN a/rtl/pir_control.sv b/rtl/pir_control.sv
--- a/rtl/pir_control.sv
+++ b/rtl/pir_control.sv
@@ -70,6 +70,11 @@
   input  logic               tri_count_pulse,
   output logic               render_abort,
 
+  // Extent of the last sweep that ended cleanly since the core reset
+  output logic [7:0]         mask_extent_w,
+  output logic [7:0]         mask_extent_h,
+  output logic               mask_extent_valid,
+
   // Clock gate enables
   output logic               sweep_clock_enable,
   output logic               front_clock_enable,
@@ -253,6 +258,26 @@
     end
   end
 
+  // Mask extent. A SWEEP's acceptance invalidates it, and a sweep pass
+  // that finishes with no REGION_ERR loads the region copy, which holds
+  // that sweep's width and height until the next acceptance. A pass cut
+  // by REGION_ERR or by the core reset leaves it invalid. These registers
+  // sit on the ungated clk, since the sweep and front-end gates are shut
+  // both at a sweep's end and at an acceptance after idle cycles.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mask_extent_valid <= 1'b0;
+      mask_extent_w     <= 8'd0;
+      mask_extent_h     <= 8'd0;
+    end else if (accepted[SWEEP]) begin
+      mask_extent_valid <= 1'b0;
+    end else if (finished[SWEEP] & ~sweep_fault) begin
+      mask_extent_valid <= 1'b1;
+      mask_extent_w     <= region_w;
+      mask_extent_h     <= region_h;
+    end
+  end
+
   // Clock gate enables, each including its domain's reset. Every group keeps
   // its clock one cycle after it goes idle so that its done pulse falls.
   assign sweep_clock_enable   = rst | render_abort
diff -ruN a/rtl/pir_normal.sv b/rtl/pir_normal.sv
--- a/rtl/pir_normal.sv
+++ b/rtl/pir_normal.sv
@@ -11,6 +11,11 @@
   input  logic [7:0]        region_w,
   input  logic [7:0]        region_h,
 
+  // Extent of the last clean sweep, from the control unit
+  input  logic [7:0]        mask_extent_w,
+  input  logic [7:0]        mask_extent_h,
+  input  logic              mask_extent_valid,
+
   // Post queue
   input  logic              post_valid,
   output logic              post_ready,
@@ -268,6 +273,7 @@
   logic        form_last_column;
   logic        form_top_row;
   logic        form_extra_row;
+  logic        form_covered;
   logic [15:0] height_left;
   logic [15:0] height_right;
   logic [15:0] height_up;
@@ -299,6 +305,13 @@
     end
   end
 
+  // The mask bit counts only where the last clean sweep wrote it: mask
+  // column form_column and mask row form_row, the vertex's own post. Every
+  // other vertex is lit.
+  assign form_covered  = mask_extent_valid
+                       & ({1'b0, form_column} < mask_extent_w)
+                       & ({1'b0, form_row} < mask_extent_h);
+
   assign height_center = current_post[15:0];
   assign height_left   = form_first_column ? height_center : previous_post[15:0];
   assign height_right  = form_last_column  ? height_center : next_post[15:0];
@@ -314,7 +327,7 @@
       carry[0].negative_x  <= ~difference_x[16] & (difference_x[15:0] != 16'd0);
       carry[0].negative_y  <= ~difference_y[16] & (difference_y[15:0] != 16'd0);
       carry[0].height      <= height_center;
-      carry[0].q           <= shadow ? 8'd0 : current_post[23:16];
+      carry[0].q           <= (shadow & form_covered) ? 8'd0 : current_post[23:16];
       carry[0].column      <= form_column;
       carry[0].row         <= form_row;
       carry[0].row_end     <= form_last_column;
