diff --git a/tb/bps_ref_pkg.sv b/tb/bps_ref_pkg.sv
index 4b40f1e..45fca4c 100644
--- a/tb/bps_ref_pkg.sv
+++ b/tb/bps_ref_pkg.sv
@@ -908,13 +908,9 @@ package bps_ref_pkg;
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
+            if (delta > PHASES / 2) begin sum -= 1; any_step = 1; end
+            else if (delta < -(PHASES / 2)) begin sum += 1; any_step = 1; end
+            unwrap_count[s] = active_unwrap ? (sum & 3) : 0;
             unwrap_symbol[s] = last.best_symbol[s];
             unwrap_best[s] = last.best_metric[s];
             unwrap_second[s] = last.second_metric[s];
diff --git a/tb/sagitta_bps_tb.sv b/tb/sagitta_bps_tb.sv
index 6a4f4b5..82edfe9 100644
--- a/tb/sagitta_bps_tb.sv
+++ b/tb/sagitta_bps_tb.sv
@@ -956,6 +956,7 @@ module sagitta_bps_tb;
         traffic = 1'b0;
         cycles(LATENCY + 4);
         snapshot_and_read(slip, saturation, cut);
+        slips_on_and_off();
       end
 
       "vectors": begin
@@ -1144,4 +1145,51 @@ module sagitta_bps_tb;
     default_config();
   endtask
 
+  // Slips with the unwrapper off. One stream of blocks through two quadrant boundaries is sent
+  // three times, each time after an idle run longer than the window, so the tiles pick the same
+  // winners each time. The first pass only sets the reference, the second counts with the
+  // unwrapper on and the third with it off, and both must count the same non-zero number.
+  task automatic send_stream(logic [BLOCK_BITS-1:0] stream [$]);
+    vector_mode = 1'b1;
+    for (int n = 0; n <= stream.size(); n++) begin
+      @(negedge clk);
+      in_valid = (n < stream.size());
+      in_data = (n < stream.size()) ? stream[n] : '0;
+    end
+    vector_mode = 1'b0;
+    cycles(LATENCY + 4);
+  endtask
+
+  task automatic slips_on_and_off();
+    logic [BLOCK_BITS-1:0] stream [$];
+    int bits [LANES];
+    int weights [WEIGHTS];
+    int first;
+    int enabled;
+    int disabled;
+    int saturation;
+    int cut;
+    real degree;
+    degree = 3.14159265358979 / 180.0;
+    for (int n = 0; n < 120; n++)
+      stream.push_back(qam_block((20.0 + 1.5 * n) * degree, 1.5 / LANES * degree, 1.0, 0.9, bits));
+    weights = DEFAULT_WEIGHT;
+
+    commit_config(weights, DEFAULT_SHIFT, 1'b1);
+    send_stream(stream);
+    snapshot_and_read(first, saturation, cut);
+    send_stream(stream);
+    snapshot_and_read(enabled, saturation, cut);
+
+    commit_config(weights, DEFAULT_SHIFT, 1'b0);
+    send_stream(stream);
+    snapshot_and_read(disabled, saturation, cut);
+    $display("slips of one stream: %0d with the unwrapper on, %0d with it off", enabled - first, disabled - enabled);
+    if (enabled - first < 2)
+      mismatch("slips with the unwrapper on", $sformatf("%0d", enabled - first), "at least 2");
+    if (disabled - enabled != enabled - first)
+      mismatch("slips with the unwrapper off", $sformatf("%0d", disabled - enabled), $sformatf("%0d (as with it on)", enabled - first));
+    default_config();
+  endtask
+
 endmodule
