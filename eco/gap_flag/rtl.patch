diff -ru a/rtl/acq_det_queue.sv b/rtl/acq_det_queue.sv
--- a/rtl/acq_det_queue.sv
+++ b/rtl/acq_det_queue.sv
@@ -47,6 +47,8 @@
     logic        read_second;
     logic        capture_first;
     logic        pop;
+    logic        drop_seen;
+    logic [63:0] first_word;
 
     logic        sram_select;
     logic [5:0]  sram_address;
@@ -76,7 +78,12 @@
 
     assign sram_select     = write_word | read_first | read_second;
     assign sram_address    = write_word ? {write_pointer, write_phase} : {read_pointer, read_second};
-    assign sram_write_data = write_phase ? candidate_record[127:64] : candidate_record[63:0];
+    assign sram_write_data = write_phase ? candidate_record[127:64] : first_word;
+
+    // The gap flag takes reserved bit 39 of the first word. A drop and the
+    // write of a first word never meet on one edge, since drops need a full
+    // queue.
+    assign first_word = {candidate_record[63:40], drop_seen, candidate_record[38:0]};
 
     acq_sram_64x64 u_sram (
         .clk        (clk),
@@ -108,6 +115,7 @@
             fetch_state       <= FETCH_IDLE;
             capture_first     <= 1'b0;
             candidate_dropped <= 1'b0;
+            drop_seen         <= 1'b0;
         end else begin
             write_phase       <= candidate_valid & ~write_phase & ~full;
             write_pointer     <= write_pointer + 5'(write_done);
@@ -115,6 +123,7 @@
             held_count        <= held_count + 6'(write_done) - 6'(pop);
             capture_first     <= read_first;
             candidate_dropped <= drop;
+            drop_seen         <= drop | (drop_seen & ~write_word);
 
             case (fetch_state)
                 FETCH_IDLE: begin
diff -ru a/rtl/acq_estimator.sv b/rtl/acq_estimator.sv
--- a/rtl/acq_estimator.sv
+++ b/rtl/acq_estimator.sv
@@ -42,7 +42,8 @@
     logic [15:0]        record_later;
     logic [15:0]        record_lower;
     logic [15:0]        record_upper;
-    logic [8:0]         unused_reserved;
+    logic               record_gap;
+    logic [7:0]         unused_reserved;
 
     logic               accept;
     logic signed [16:0] timing_numerator;
@@ -53,7 +54,10 @@
     logic [31:0]        held_count;
     logic [2:0]         held_hypothesis;
     logic [3:0]         held_shift;
-    logic [6:0]         held_level;
+    // The level keeps the bit numbers of the seven-bit level before it, so
+    // its registers keep their names in the layout.
+    logic [6:1]         held_level;
+    logic               held_gap;
     logic signed [16:0] held_numerator;
     logic [17:0]        held_denominator;
     logic signed [8:0]  fine_timing;
@@ -84,7 +88,8 @@
     assign record_later      = record[95:80];
     assign record_lower      = record[111:96];
     assign record_upper      = record[127:112];
-    assign unused_reserved   = record[47:39];
+    assign unused_reserved   = record[47:40];
+    assign record_gap        = record[39];
 
     // The centre is never below a neighbour, so both denominators are at
     // least 0 and every quotient lies within -128 to 128.
@@ -149,7 +154,8 @@
         held_count       <= record_count;
         held_hypothesis  <= record_hypothesis;
         held_shift       <= record_shift;
-        held_level       <= record_centre[15:9];
+        held_level       <= record_centre[15:10];
+        held_gap         <= record_gap;
         held_numerator   <= frequency_numerator;
         held_denominator <= frequency_denominator;
     end
@@ -191,7 +197,7 @@
 
     // The quotient of the frequency division stays in the divider while the
     // descriptor waits in DELIVER.
-    assign descriptor = {held_level, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
+    assign descriptor = {held_level, held_gap, divider_quotient, fine_timing, held_shift, held_hypothesis, held_count};
     assign push       = ~skid_valid & (((state == FREQUENCY) & divider_done) | (state == DELIVER));
 
     // m_axis_tready reaches only this stage, because the sequence sees the
