--- a/tb/bps_ref_pkg.sv
+++ b/tb/bps_ref_pkg.sv
@@ -157,8 +157,8 @@
   function automatic int scale_llr(input int raw, input int weight, output bit clamped);
     int value;
     value = (raw * weight + 8) >>> 4;
-    clamped = (value < -32) || (value > 31);
-    return saturate(value, -32, 31);
+    clamped = (value < -31) || (value > 31);
+    return saturate(value, -31, 31);
   endfunction
 
   // Stimulus helpers
--- a/tb/sagitta_bps_tb.sv
+++ b/tb/sagitta_bps_tb.sv
@@ -903,6 +903,7 @@
 
       "extremes": begin
         int weights [WEIGHTS];
+        llr_range_blocks();
         track_latency = 1'b1;
         traffic = 1'b1;
         source = SOURCE_EXTREME;
@@ -999,12 +1000,13 @@
     $finish;
   end
 
-  // Vectors from tests/cases, written by the Python model
+  // Vectors from tests/cases, or from the folder that +cases gives, written by the Python model
   localparam int VECTOR_WORDS = 4096;
   logic [BLOCK_BITS:0] vector_in [VECTOR_WORDS];
   logic [LLR_BLOCK_BITS:0] vector_out [VECTOR_WORDS];
   logic [15:0] vector_counts [2];
   bit vector_mode = 1'b0;
+  string cases_folder = "tests/cases/";
 
   function automatic int count_words(string path);
     int file;
@@ -1027,7 +1029,7 @@
     int saturation;
     int cut;
     int case_errors;
-    stem = {"tests/cases/", name};
+    stem = {cases_folder, name};
     words = count_words({stem, "_in.hex"});
     if (words <= 0 || words > VECTOR_WORDS || count_words({stem, "_out.hex"}) != words) begin
       mismatch({"vector case ", name}, $sformatf("%0d words", words), "a readable case");
@@ -1060,9 +1062,86 @@
   endtask
 
   task automatic run_vectors();
+    void'($value$plusargs("cases=%s", cases_folder));
     run_case("random_gaps");
     run_case("phase_ramp");
     run_case("extremes");
   endtask
 
+  // One block alone, with its LLRs and the step of the saturation count checked against values
+  // worked out by hand. A block of (16, -16), whose LLRs never clamp, follows at once and replaces
+  // the block's LLRs on out_llr after one cycle, so that a wrong LLR uses up only one error there.
+  function automatic logic [LLRS_PER_SYMBOL*LLR_BITS-1:0] lane_llrs(int b0, int b1, int b2, int b3);
+    return {LLR_BITS'(b3), LLR_BITS'(b2), LLR_BITS'(b1), LLR_BITS'(b0)};
+  endfunction
+
+  task automatic lone_block(input string name, input logic [BLOCK_BITS-1:0] block,
+                            input logic [LLR_BLOCK_BITS-1:0] expected, input int expected_step,
+                            inout int saturation);
+    int slip;
+    int cut;
+    int previous;
+    int differ;
+    int first;
+    vector_mode = 1'b1;
+    for (int t = 0; t <= LATENCY + 1; t++) begin
+      @(negedge clk);
+      if (t == LATENCY) begin
+        differ = 0;
+        first = 0;
+        for (int n = 0; n < LANES * LLRS_PER_SYMBOL; n++) begin
+          if (out_llr[n*LLR_BITS +: LLR_BITS] !== expected[n*LLR_BITS +: LLR_BITS]) begin
+            if (differ == 0) first = n;
+            differ++;
+          end
+        end
+        if (differ != 0)
+          mismatch($sformatf("%s: %0d LLRs, first lane %0d bit %0d", name, differ, first / LLRS_PER_SYMBOL,
+                             first % LLRS_PER_SYMBOL),
+                   $sformatf("%0d", $signed(out_llr[first*LLR_BITS +: LLR_BITS])),
+                   $sformatf("%0d (specification)", $signed(expected[first*LLR_BITS +: LLR_BITS])));
+      end
+      in_valid = (t <= 1);
+      in_data = (t == 0) ? block : {LANES{pack_symbol(16, -16)}};
+    end
+    vector_mode = 1'b0;
+
+    previous = saturation;
+    snapshot_and_read(slip, saturation, cut);
+    if (saturation - previous != expected_step)
+      mismatch({name, ": saturation count step"}, $sformatf("%0d", saturation - previous),
+               $sformatf("%0d (specification)", expected_step));
+  endtask
+
+  // The ends of the LLR range. With the unwrapper off and a flat weight table, tile PHASES/2 wins
+  // each of these blocks and passes its samples on unchanged.
+  task automatic llr_range_blocks();
+    int weights [WEIGHTS];
+    logic [SYMBOL_BITS-1:0] filler;
+    int slip;
+    int saturation;
+    int cut;
+    filler = pack_symbol(16, -16);
+    snapshot_and_read(slip, saturation, cut);
+
+    // Weight 8: -48 gives a raw LLR of -64, which rounds to -32, and -47 gives -62
+    foreach (weights[w]) weights[w] = 8;
+    commit_config(weights, DEFAULT_SHIFT, 1'b0);
+    lone_block("raw -64 at weight 8", {LANES{pack_symbol(-48, -48)}}, {LANES{lane_llrs(-31, -8, -31, -8)}}, 1,
+               saturation);
+    lone_block("raw -62 at weight 8", {LANES{pack_symbol(-47, -47)}}, {LANES{lane_llrs(-31, -7, -31, -7)}}, 0,
+               saturation);
+
+    // Weight 15: -64 gives -96 and 63 gives 94, on I in lane 0 and on Q in the last lane
+    foreach (weights[w]) weights[w] = 15;
+    commit_config(weights, DEFAULT_SHIFT, 1'b0);
+    lone_block("raw -96 at weight 15", {pack_symbol(16, -64), {LANES-2{filler}}, pack_symbol(-64, 16)},
+               {lane_llrs(15, 15, -31, -30), {LANES-2{lane_llrs(15, 15, -15, 15)}}, lane_llrs(-31, -30, 15, 15)}, 1,
+               saturation);
+    lone_block("raw 94 at weight 15", {pack_symbol(16, 63), {LANES-2{filler}}, pack_symbol(63, 16)},
+               {lane_llrs(15, 15, 31, -29), {LANES-2{lane_llrs(15, 15, -15, 15)}}, lane_llrs(31, -29, 15, 15)}, 1,
+               saturation);
+    default_config();
+  endtask
+
 endmodule
