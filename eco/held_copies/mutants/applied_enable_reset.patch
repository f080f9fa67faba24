# deliberate test bug: the applied sample's clock gate opens on the compute reset again, as in release 3.0
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -101,7 +101,7 @@
 
     acq_clock_gate u_applied_gate (
         .clk         (clk),
-        .enable      (apply_load),
+        .enable      (rst | apply_load),
         .test_enable (scan_en),
         .gated_clk   (applied_clk)
     );
