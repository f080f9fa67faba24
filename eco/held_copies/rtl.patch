--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -95,11 +95,13 @@
     // Applied sample
     // ========================================================================
 
+    // The copy is held through a compute reset, because the fabric side may
+    // be taking it while the acknowledge crosses.
     logic applied_clk;
 
     acq_clock_gate u_applied_gate (
         .clk         (clk),
-        .enable      (rst | apply_load),
+        .enable      (apply_load),
         .test_enable (scan_en),
         .gated_clk   (applied_clk)
     );
@@ -158,12 +160,13 @@
 
     // Loaded one edge after the take with each count plus its registered
     // strobe, which equals the count through the take edge. An event on the
-    // take edge is therefore in the copy.
+    // take edge is therefore in the copy. The copies are held through a
+    // compute reset like the applied sample.
     logic snapshot_clk;
 
     acq_clock_gate u_snapshot_gate (
         .clk         (clk),
-        .enable      (rst | snapshot_copy),
+        .enable      (snapshot_copy),
         .test_enable (scan_en),
         .gated_clk   (snapshot_clk)
     );
