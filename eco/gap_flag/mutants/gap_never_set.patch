# deliberate test bug: a drop never sets the gap flag
--- a/rtl/acq_det_queue.sv
+++ b/rtl/acq_det_queue.sv
@@ -123,7 +123,7 @@
             held_count        <= held_count + 6'(write_done) - 6'(pop);
             capture_first     <= read_first;
             candidate_dropped <= drop;
-            drop_seen         <= drop | (drop_seen & ~write_word);
+            drop_seen         <= drop_seen & ~write_word;
 
             case (fetch_state)
                 FETCH_IDLE: begin
