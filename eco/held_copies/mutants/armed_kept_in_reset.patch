# deliberate test bug: the compute reset no longer clears apply_armed (survivor 110 of the release 3.0 draw)
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -77,7 +77,7 @@
     // The snapshot acknowledge rises with the copies, one edge after the take
     always_ff @(posedge handshake_clk) begin
         if (rst) begin
-            apply_armed    <= 1'b0;
+            apply_armed    <= apply_armed | ~apply_request_synced;
             apply_done     <= 1'b0;
             snapshot_armed <= 1'b0;
             snapshot_copy  <= 1'b0;
