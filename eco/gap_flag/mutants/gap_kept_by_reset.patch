# deliberate test bug: the compute reset does not clear the gap flag
--- a/rtl/acq_det_queue.sv
+++ b/rtl/acq_det_queue.sv
@@ -115,7 +115,6 @@
             fetch_state       <= FETCH_IDLE;
             capture_first     <= 1'b0;
             candidate_dropped <= 1'b0;
-            drop_seen         <= 1'b0;
         end else begin
             write_phase       <= candidate_valid & ~write_phase & ~full;
             write_pointer     <= write_pointer + 5'(write_done);
