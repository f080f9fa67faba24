# deliberate test bug: the applied sample's clock gate enable is stuck at 1
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -101,7 +101,7 @@
 
     acq_clock_gate u_applied_gate (
         .clk         (clk),
-        .enable      (apply_load),
+        .enable      (1'b1),
         .test_enable (scan_en),
         .gated_clk   (applied_clk)
     );
