diff -ruN a/rtl/arawana_pir.sv b/rtl/arawana_pir.sv
--- a/rtl/arawana_pir.sv
+++ b/rtl/arawana_pir.sv
@@ -557,6 +557,7 @@
   pir_setup setup (
     .clk             (front_clk),
     .rst             (render_rst),
+    .render_start    (render_start),
     .vtx_valid       (vtx_valid),
     .vtx_ready       (vtx_ready),
     .vtx_cur         (vtx_cur),
diff -ruN a/rtl/pir_setup.sv b/rtl/pir_setup.sv
--- a/rtl/pir_setup.sv
+++ b/rtl/pir_setup.sv
@@ -5,6 +5,7 @@
 module pir_setup (
   input  logic               clk,
   input  logic               rst,
+  input  logic               render_start,
 
   // Vertex records
   input  logic               vtx_valid,
@@ -133,7 +134,10 @@
   // finds the output still held stalls the pipeline, so a raster that
   // takes a record one cycle after it appears costs no cycle. Section
   // titles give the cycles after issue that a stage spans, and register
-  // names end in the first cycle of their value.
+  // names end in the first cycle of their value. A render's first front
+  // clock edge comes with render_start and sets phase to 1, whatever
+  // earlier passes left, so that a render's cycle pairing depends only on
+  // its own inputs. From reset, phase takes the same value at that edge.
   logic phase;
   logic advance;
 
@@ -142,6 +146,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       phase <= 1'b0;
+    end else if (render_start) begin
+      phase <= 1'b1;
     end else if (advance) begin
       phase <= !phase;
     end
