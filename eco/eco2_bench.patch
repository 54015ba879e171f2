diff --git a/tb/bps_ref_pkg.sv b/tb/bps_ref_pkg.sv
index 4b40f1e..4b330d7 100644
--- a/tb/bps_ref_pkg.sv
+++ b/tb/bps_ref_pkg.sv
@@ -773,6 +773,7 @@ package bps_ref_pkg;
     int commit_loads;
     int snapshot_loads;
     int unwrap_steps;
+    int reference_steps;
 
     function new();
       for (int k = 0; k < PHASES; k++) begin
@@ -801,6 +802,7 @@ package bps_ref_pkg;
       commit_loads = 0;
       snapshot_loads = 0;
       unwrap_steps = 0;
+      reference_steps = 0;
       clear_west();
       clear_east();
     endfunction
@@ -850,7 +852,7 @@ package bps_ref_pkg;
       bit commit_rise;
       bit snapshot_rise;
       bit any_clamped;
-      bit any_step;
+      logic [LANES-1:0] stepped;
       int idx [LANES];
       int previous;
       int delta;
@@ -902,19 +904,15 @@ package bps_ref_pkg;
         // Unwrapper
         unwrap_valid = last.best_valid;
         if (last.best_valid) begin
-          any_step = 0;
+          stepped = '0;
           sum = carry;
           for (int s = 0; s < LANES; s++) idx[s] = last.best_phase[s];
           for (int s = 0; s < LANES; s++) begin
             previous = (s == 0) ? (reference_valid ? reference_index : idx[0]) : idx[s-1];
             delta = idx[s] - previous;
-            if (active_unwrap) begin
-              if (delta > PHASES / 2) begin sum -= 1; any_step = 1; end
-              else if (delta < -(PHASES / 2)) begin sum += 1; any_step = 1; end
-              unwrap_count[s] = sum & 3;
-            end else begin
-              unwrap_count[s] = 0;
-            end
+            if (delta > PHASES / 2) begin sum -= 1; stepped[s] = 1; end
+            else if (delta < -(PHASES / 2)) begin sum += 1; stepped[s] = 1; end
+            unwrap_count[s] = active_unwrap ? (sum & 3) : 0;
             unwrap_symbol[s] = last.best_symbol[s];
             unwrap_best[s] = last.best_metric[s];
             unwrap_second[s] = last.second_metric[s];
@@ -922,10 +920,12 @@ package bps_ref_pkg;
           carry = unwrap_count[LANES-1];
           reference_index = idx[LANES-1];
           reference_valid = 1;
-          if (any_step) begin
+          if (stepped != '0) begin
             unwrap_steps++;
             if (slip_count < 16'hffff) slip_count++;
           end
+          // Lane 0 alone, against the reference
+          if (stepped == LANES'(1)) reference_steps++;
         end
 
         // Handshakes of the main side
diff --git a/tb/sagitta_bps_tb.sv b/tb/sagitta_bps_tb.sv
index 6a4f4b5..218b0aa 100644
--- a/tb/sagitta_bps_tb.sv
+++ b/tb/sagitta_bps_tb.sv
@@ -956,6 +956,7 @@ module sagitta_bps_tb;
         traffic = 1'b0;
         cycles(LATENCY + 4);
         snapshot_and_read(slip, saturation, cut);
+        slips_on_and_off();
       end
 
       "vectors": begin
@@ -1144,4 +1145,94 @@ module sagitta_bps_tb;
     default_config();
   endtask
 
+  // One entry a cycle, valid in its top bit, then a drain
+  task automatic send_stream(logic [BLOCK_BITS:0] stream [$]);
+    vector_mode = 1'b1;
+    for (int n = 0; n <= stream.size(); n++) begin
+      @(negedge clk);
+      in_valid = (n < stream.size()) && stream[n][BLOCK_BITS];
+      in_data = (n < stream.size()) ? stream[n][BLOCK_BITS-1:0] : '0;
+    end
+    vector_mode = 1'b0;
+    cycles(LATENCY + 4);
+  endtask
+
+  // Eight fixed symbols turned by one angle, as a valid entry
+  function automatic logic [BLOCK_BITS:0] steady_block(real degrees);
+    int pattern [LANES] = '{5, 10, 15, 0, 6, 9, 12, 3};
+    logic [BLOCK_BITS-1:0] block;
+    real angle;
+    real i;
+    real q;
+    angle = degrees * 3.14159265358979 / 180.0;
+    for (int s = 0; s < LANES; s++) begin
+      i = qam_level(pattern[s] & 3);
+      q = qam_level(pattern[s] >> 2);
+      block[s*SYMBOL_BITS +: SYMBOL_BITS] = pack_symbol(quantize(i * $cos(angle) - q * $sin(angle)),
+                                                        quantize(i * $sin(angle) + q * $cos(angle)));
+    end
+    return {1'b1, block};
+  endfunction
+
+  // Slips with the unwrapper off. A ramp of blocks through two quadrant boundaries is sent three
+  // times, each after an idle run longer than the window, so the tiles pick the same winners each
+  // time. The first pass only sets the reference, the second counts with the unwrapper on and the
+  // third with it off, and both must count the same non-zero number.
+  //
+  // The fourth pass, still with the unwrapper off, must count four steps of lane 0 alone against
+  // the last lane of the block before. Its steady blocks win at index 15 (37.6 or 38.2 degrees) or
+  // at index 0 (46.5 degrees) in every lane. With blocks back to back, the window moves the winner
+  // exactly at the block edge only for angles found with the model, 38.2 going up and 37.6 coming
+  // down. The passes and segments run in loops, so that each call stands once, because the
+  // simulator inlines every call and the bench's build time is bounded.
+  task automatic slips_on_and_off();
+    logic [BLOCK_BITS:0] ramp [$];
+    logic [BLOCK_BITS:0] edges [$];
+    logic [BLOCK_BITS:0] stream [$];
+    logic [BLOCK_BITS:0] block;
+    real angle [5] = '{38.2, 46.5, 37.6, 46.5, 37.6};
+    int idle [5] = '{0, 0, 0, 1, 20};
+    int bits [LANES];
+    int weights [WEIGHTS];
+    int slips [4];
+    int steps [4];
+    int saturation;
+    int cut;
+    real degree;
+    degree = 3.14159265358979 / 180.0;
+    for (int n = 0; n < 120; n++)
+      ramp.push_back({1'b1, qam_block((20.0 + 1.5 * n) * degree, 1.5 / LANES * degree, 1.0, 0.9, bits)});
+
+    // Index 15 to 0 and back, to 0 after one idle cycle, back to 15 after twenty
+    for (int segment = 0; segment < 5; segment++) begin
+      repeat (idle[segment]) edges.push_back('0);
+      block = steady_block(angle[segment]);
+      repeat (4) edges.push_back(block);
+    end
+
+    weights = DEFAULT_WEIGHT;
+    for (int pass = 0; pass < 4; pass++) begin
+      if (pass == 0 || pass == 2) commit_config(weights, DEFAULT_SHIFT, pass == 0);
+      if (pass < 3) stream = ramp;
+      else stream = edges;
+      send_stream(stream);
+      snapshot_and_read(slips[pass], saturation, cut);
+      steps[pass] = model.reference_steps;
+    end
+
+    $display("slips of one ramp: %0d with the unwrapper on, %0d with it off", slips[1] - slips[0], slips[2] - slips[1]);
+    $display("slips at lane 0 alone with the unwrapper off: %0d read, %0d in the model",
+             slips[3] - slips[2], steps[3] - steps[2]);
+    if (slips[1] - slips[0] < 2)
+      mismatch("slips with the unwrapper on", $sformatf("%0d", slips[1] - slips[0]), "at least 2");
+    if (slips[2] - slips[1] != slips[1] - slips[0])
+      mismatch("slips with the unwrapper off", $sformatf("%0d", slips[2] - slips[1]),
+               $sformatf("%0d (as with it on)", slips[1] - slips[0]));
+    if (steps[3] - steps[2] != 4)
+      mismatch("blocks stepping at lane 0 alone", $sformatf("%0d", steps[3] - steps[2]), "4");
+    if (slips[3] - slips[2] != 4)
+      mismatch("slips at lane 0 with the unwrapper off", $sformatf("%0d", slips[3] - slips[2]), "4");
+    default_config();
+  endtask
+
 endmodule
