diff --git a/rtl/acq_ahb_regs.sv b/rtl/acq_ahb_regs.sv
index 1268991..aa70013 100644
--- a/rtl/acq_ahb_regs.sv
+++ b/rtl/acq_ahb_regs.sv
@@ -90,8 +90,8 @@ module acq_ahb_regs #(
     logic        hold_start;
     logic        evaluate;
 
-    // A transfer that arrives while the delayed configuration clear of a
-    // fabric reset is still counting down is held with wait states.
+    // A transfer that arrives while the hold after a fabric reset is still
+    // counting down is held with wait states.
     assign transfer_start    = ahb_hsel & ahb_hready & (ahb_htrans inside {HTRANS_NONSEQ, HTRANS_SEQ});
     assign error_first_cycle = ~ahb_hreadyout & ahb_hresp;
     assign clearing          = clear_delay[0];
@@ -259,8 +259,11 @@ module acq_ahb_regs #(
         .gated_clk   (handshake_clk)
     );
 
-    // A fabric reset with an apply pending delays the configuration clear by
-    // three cycles, longer than the compute side can still load.
+    // A fabric reset that finds an apply or a snapshot pending holds
+    // transfers for three cycles. With an apply pending, the configuration
+    // clear waits until then, longer than the compute side can still load.
+    // Either way no request can rise before the acknowledge of the dropped
+    // one has come back and fallen, so it cannot complete the next request.
     always_ff @(posedge handshake_clk) begin
         if (!hresetn) begin
             apply_busy       <= 1'b0;
@@ -268,7 +271,7 @@ module acq_ahb_regs #(
             snapshot_busy    <= 1'b0;
             snapshot_request <= 1'b0;
             counters_valid   <= 1'b0;
-            clear_delay      <= apply_busy ? 3'b111 : {1'b0, clear_delay[2:1]};
+            clear_delay      <= (apply_busy | snapshot_busy) ? 3'b111 : {1'b0, clear_delay[2:1]};
         end else begin
             apply_busy       <= ~compute_in_reset & (apply_start | (apply_busy & ~apply_done));
             apply_request    <= ~compute_in_reset & apply_busy & ~apply_acknowledge;
