# deliberate test bug: the applied sample loads on every edge of the synchronized request, from the take edge on
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -101,7 +101,7 @@
 
     acq_clock_gate u_applied_gate (
         .clk         (clk),
-        .enable      (apply_load),
+        .enable      (apply_request_synced),
         .test_enable (scan_en),
         .gated_clk   (applied_clk)
     );
