# deliberate test bug: the snapshot copies load on the take edge, one edge early
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -166,7 +166,7 @@
 
     acq_clock_gate u_snapshot_gate (
         .clk         (clk),
-        .enable      (snapshot_copy),
+        .enable      (snapshot_take),
         .test_enable (scan_en),
         .gated_clk   (snapshot_clk)
     );
