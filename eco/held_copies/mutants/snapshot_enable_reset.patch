# deliberate test bug: the snapshot copies' clock gate opens on the compute reset again, as in release 3.0
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -166,7 +166,7 @@
 
     acq_clock_gate u_snapshot_gate (
         .clk         (clk),
-        .enable      (snapshot_copy),
+        .enable      (rst | snapshot_copy),
         .test_enable (scan_en),
         .gated_clk   (snapshot_clk)
     );
