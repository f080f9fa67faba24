# deliberate test bug: bits 63:57 keep the 1.0 level Pc[15:9] and the gap bit is lost
--- a/rtl/acq_estimator.sv
+++ b/rtl/acq_estimator.sv
@@ -56,7 +56,7 @@
     logic [3:0]         held_shift;
     // The level keeps the bit numbers of the seven-bit level before it, so
     // its registers keep their names in the layout.
-    logic [6:1]         held_level;
+    logic [6:0]         held_level;
     logic               held_gap;
     logic signed [16:0] held_numerator;
     logic [17:0]        held_denominator;
@@ -154,7 +154,7 @@
         held_count       <= record_count;
         held_hypothesis  <= record_hypothesis;
         held_shift       <= record_shift;
-        held_level       <= record_centre[15:10];
+        held_level       <= record_centre[15:9];
         held_gap         <= record_gap;
         held_numerator   <= frequency_numerator;
         held_denominator <= frequency_denominator;
@@ -197,7 +197,7 @@
 
     // The quotient of the frequency division stays in the divider while the
     // descriptor waits in DELIVER.
-    assign descriptor = {held_level, held_gap, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
+    assign descriptor = {held_level, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
     assign push       = ~skid_valid & (((state == FREQUENCY) & divider_done) | (state == DELIVER));
 
     // m_axis_tready reaches only this stage, because the sequence sees the
