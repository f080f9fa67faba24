# deliberate test bug: descriptor bit 57 is always 0
--- a/rtl/acq_estimator.sv
+++ b/rtl/acq_estimator.sv
@@ -197,7 +197,7 @@
 
     // The quotient of the frequency division stays in the divider while the
     // descriptor waits in DELIVER.
-    assign descriptor = {held_level, held_gap, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
+    assign descriptor = {held_level, 1'b0, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
     assign push       = ~skid_valid & (((state == FREQUENCY) & divider_done) | (state == DELIVER));
 
     // m_axis_tready reaches only this stage, because the sequence sees the
