# deliberate test bug: the gap flag is not written into the first queue word
--- a/rtl/acq_det_queue.sv
+++ b/rtl/acq_det_queue.sv
@@ -78,7 +78,7 @@
 
     assign sram_select     = write_word | read_first | read_second;
     assign sram_address    = write_word ? {write_pointer, write_phase} : {read_pointer, read_second};
-    assign sram_write_data = write_phase ? candidate_record[127:64] : first_word;
+    assign sram_write_data = write_phase ? candidate_record[127:64] : candidate_record[63:0];
 
     // The gap flag takes reserved bit 39 of the first word. A drop and the
     // write of a first word never meet on one edge, since drops need a full
