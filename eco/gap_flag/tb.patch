diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=ahb",
       "+test=ties",
       "+test=threshold",
-      "+test=factor_queue"
+      "+test=factor_queue",
+      "+test=gap"
     ]
   },
   "spec": "doc/spec.rst",
diff -ru a/tb/acq_bank_tb.sv b/tb/acq_bank_tb.sv
--- a/tb/acq_bank_tb.sv
+++ b/tb/acq_bank_tb.sv
@@ -1203,8 +1203,9 @@
   endfunction
 
   function automatic string describe_descriptor(logic [63:0] value);
-    return $sformatf("lag %0d h %0d shift %0d timing %0d frequency %0d level %0d", value[31:0],
-                     value[34:32], value[38:35], $signed(value[47:39]), $signed(value[56:48]), value[63:57]);
+    return $sformatf("lag %0d h %0d shift %0d timing %0d frequency %0d gap %0d level %0d", value[31:0],
+                     value[34:32], value[38:35], $signed(value[47:39]), $signed(value[56:48]), value[GAP_BIT],
+                     value[63:58]);
   endfunction
 
   function automatic void check_epoch_flags(int e, acq_reference reference, longint cycles [$]);
@@ -1250,16 +1251,38 @@
     total_flags += observed.size();
   endfunction
 
+  // Gap bit expected on each matched descriptor, and whether the last candidate dropped before it
+  // lies on another lag, so that whole frames separate that drop from the entry
+  typedef struct {
+    int epoch;
+    bit gap;
+    bit apart;
+  } gap_record_t;
+
+  gap_record_t gap_records [$];
+
+  // Dropped candidates are the expected ones that the matching skips. The gap bit is masked for
+  // the match and must then be set exactly on the first descriptor after one or more drops.
   function automatic int check_epoch_descriptors(int e, acq_reference reference);
-    int position;
-    int matched;
-    position = 0;
-    matched  = 0;
+    localparam logic [63:0] MATCH_MASK = ~(64'd1 << GAP_BIT);
+    int          position;
+    int          matched;
+    int          skipped;
+    longint      dropped_lag;
+    gap_record_t record;
+    position    = 0;
+    matched     = 0;
+    dropped_lag = -1;
     foreach (received[i]) begin
       if (received_epoch[i] != e)
         continue;
-      while (position < reference.candidates.size() && reference.candidates[position].descriptor !== received[i])
+      skipped = 0;
+      while (position < reference.candidates.size() &&
+             (reference.candidates[position].descriptor & MATCH_MASK) !== (received[i] & MATCH_MASK)) begin
+        dropped_lag = reference.candidates[position].lag;
         position++;
+        skipped++;
+      end
       if (position == reference.candidates.size()) begin
         fail($sformatf("epoch %0d: descriptor %0d (%s) is not among the expected ones in order",
                        e, matched, describe_descriptor(received[i])));
@@ -1268,6 +1291,13 @@
             $display("         expected %s", describe_candidate(reference.candidates[j]));
         return -1;
       end
+      if (received[i][GAP_BIT] !== (skipped > 0))
+        fail($sformatf("epoch %0d: descriptor %0d (%s) has gap %0b after %0d dropped candidates",
+                       e, matched, describe_descriptor(received[i]), received[i][GAP_BIT], skipped));
+      record.epoch = e;
+      record.gap   = skipped > 0;
+      record.apart = skipped > 0 && dropped_lag != reference.candidates[position].lag;
+      gap_records.push_back(record);
       position++;
       matched++;
     end
@@ -2225,6 +2255,146 @@
   endtask
 
   // ==========================================================================
+  // Test: gap
+  // ==========================================================================
+
+  // A low factor gives about one candidate per lag and the highest gives none
+  localparam logic [15:0] GAP_FACTOR_LOW     = 16'h0040;
+  localparam logic [15:0] GAP_FACTOR_HIGH    = 16'hFFFF;
+  localparam int          GAP_ROUNDS         = 3;
+  localparam int          GAP_READY_SAMPLES  = 12;
+  localparam int          GAP_EXTRA_SAMPLES  = 6;
+  localparam int          GAP_SETTLE_SAMPLES = 4;
+  localparam int          GAP_TAIL_SAMPLES   = 24;
+  localparam int          GAP_QUIET_CYCLES   = 200;
+
+  task automatic apply_factor(logic [15:0] factor);
+    logic [31:0] value;
+    bit          error;
+    write_register(ADDRESS_FACTOR, 32'(factor), error);
+    if (error)
+      fail("FACTOR write refused");
+    write_register(ADDRESS_APPLY, 32'h1, error);
+    if (error)
+      fail("APPLY refused");
+    wait_status_clear(4'b0001);
+    read_register(ADDRESS_APPLIED, value);
+  endtask
+
+  // Holds the sink until a snapshot shows new drops; the queue then stays full, so no candidate
+  // enters after them. The count is read again first, because drops go on after the last snapshot
+  // until the queue drains.
+  task automatic hold_until_drops();
+    logic [31:0] counted;
+    logic [31:0] drops;
+    take_snapshot(1'b0);
+    counted   = snapshots[snapshots.size() - 1].value[2];
+    sink_mode = SINK_HOLD;
+    drops     = counted;
+    for (int attempt = 0; attempt < 40 && drops == counted; attempt++) begin
+      wait_clk(400);
+      take_snapshot(1'b0);
+      drops = snapshots[snapshots.size() - 1].value[2];
+    end
+    if (drops == counted) begin
+      fail("the held queue dropped no candidate");
+      finish_test();
+    end
+  endtask
+
+  task automatic wait_port_quiet();
+    int guard;
+    guard = 0;
+    while (quiet_cycles < GAP_QUIET_CYCLES) begin
+      @(posedge clk);
+      guard++;
+      if (guard > 20000) begin
+        fail("descriptor port never went quiet");
+        finish_test();
+      end
+    end
+  endtask
+
+  task automatic test_gap();
+    longint sample;
+    int     flagged;
+    int     separated;
+    int     first;
+
+    start('1, GAP_FACTOR_LOW);
+    new_stream(3000);
+    add_noise(2.0, 0, 2999);
+    quantize_stream();
+    sink_mode     = SINK_HOLD;
+    source_enable = 1'b1;
+    wait_samples(WINDOW_SPAN + PERIOD_LAGS);
+
+    // Each round fills the queue until it drops. The highest factor then stops candidates before
+    // the sink is released, so the queue drains and the next entry comes frames after the last drop.
+    for (int round = 0; round < GAP_ROUNDS; round++) begin
+      if (round > 0) begin
+        apply_factor(GAP_FACTOR_LOW);
+        wait_samples(epoch_accepted + GAP_READY_SAMPLES);
+      end
+      hold_until_drops();
+      wait_samples(epoch_accepted + GAP_EXTRA_SAMPLES);
+      if (round == GAP_ROUNDS - 1)
+        break;
+      apply_factor(GAP_FACTOR_HIGH);
+      wait_samples(epoch_accepted + GAP_SETTLE_SAMPLES);
+      sink_mode = SINK_READY;
+      wait_port_quiet();
+    end
+
+    // Compute reset while candidates are still being dropped
+    compute_reset_assert();
+    wait_clk(22);
+    compute_reset_settled();
+    wait_clk(20);
+    sink_mode = SINK_READY;
+    compute_reset_release();
+    wait_status_clear(4'b0100);
+
+    // Few enough candidates after the reset that the queue never fills
+    apply_configuration(make_config(0, '1, GAP_FACTOR_LOW), sample);
+    wait_samples(int'(sample) + WINDOW_SPAN + PERIOD_LAGS + GAP_TAIL_SAMPLES);
+    drain_and_check();
+
+    flagged   = 0;
+    separated = 0;
+    first     = -1;
+    foreach (gap_records[i]) begin
+      if (gap_records[i].epoch == 0 && gap_records[i].gap) begin
+        flagged++;
+        if (gap_records[i].apart)
+          separated++;
+      end
+      if (gap_records[i].epoch == 1 && first < 0)
+        first = i;
+    end
+    $display("gap: %0d descriptors flagged before the reset, %0d of them frames after their last drop",
+             flagged, separated);
+    if (separated < 2)
+      fail($sformatf("%0d runs of drops ended frames before the next entry, expected at least 2", separated));
+
+    // The reset must have cleared a pending drop, and the first entry after it saw none
+    if (first < 0) begin
+      fail("no descriptor after the compute reset");
+    end else begin
+      if (gap_records[first].gap)
+        fail("candidates dropped before the first descriptor after the compute reset");
+      foreach (received[i]) begin
+        if (received_epoch[i] == 1) begin
+          if (received[i][GAP_BIT])
+            fail($sformatf("first descriptor after the compute reset (%s) has gap set",
+                           describe_descriptor(received[i])));
+          break;
+        end
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2249,6 +2419,7 @@
       "ties":          test_ties();
       "threshold":     test_threshold();
       "factor_queue":  test_factor_queue();
+      "gap":           test_gap();
       default:         fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_test();
diff -ru a/tb/acq_model.sv b/tb/acq_model.sv
--- a/tb/acq_model.sv
+++ b/tb/acq_model.sv
@@ -15,6 +15,7 @@
   localparam int PERIOD_LAGS  = 512;
   localparam int HISTORY      = 1024;
   localparam int FACTOR_RESET = 16'h0800;
+  localparam int GAP_BIT      = 57;
 
   // ==========================================================================
   // Types
@@ -310,7 +311,11 @@
         candidate.descriptor[38:35]   = candidate.shift[3:0];
         candidate.descriptor[47:39]   = candidate.fine_timing[8:0];
         candidate.descriptor[56:48]   = candidate.fine_frequency[8:0];
-        candidate.descriptor[63:57]   = candidate.centre[15:9];
+        candidate.descriptor[63:58]   = candidate.centre[15:10];
+
+        // The gap bit stays 0 here. It follows from drops in the queue,
+        // which this model has no timing for, so the bench derives it.
+        candidate.descriptor[GAP_BIT] = 1'b0;
 
         candidates.push_back(candidate);
         found = 1'b1;
