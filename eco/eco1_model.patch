--- a/model/bps_model.py
+++ b/model/bps_model.py
@@ -17,7 +17,7 @@
 METRIC_NONE = (1 << METRIC_BITS) - 1
 PHASE_BITS = 4
 LLR_BITS = 6
-LLR_MIN = -32
+LLR_MIN = -31
 LLR_MAX = 31
 COUNT_MAX = 0xFFFF
 
@@ -968,7 +968,9 @@
     check("raw +63", raw_llrs(63, 63), [94, -31, 94, -31])
     check("raw -64", raw_llrs(-64, -64), [-96, -32, -96, -32])
     check("scale +94", scale_llr(94, 15), (31, True))
-    check("scale -96", scale_llr(-96, 15), (-32, True))
+    check("scale -96", scale_llr(-96, 15), (-31, True))
+    check("scale -64", scale_llr(-64, 8), (-31, True))
+    check("scale -62", scale_llr(-62, 8), (-31, False))
     check("scale round", scale_llr(-24, 1), (-1, False))
     check("scale half", scale_llr(8, 1), (1, False))
     check("bucket", gap_weight(1000, 1000 + 64 * 3, 6, DEFAULT_WEIGHTS), 7)
@@ -1005,6 +1007,15 @@
     first = unpack_llrs(out[4 + latency()][1])
     check("all zero samples", first[0], [0, 4, 0, 4])
 
+    # A block whose only clamp is a rounded -32 counts, and one that rounds to -31 does not
+    flat = Config((8,) * 16, DEFAULT_SHIFT, False)
+    for sample, magnitude, counted in ((-48, -8, 1), (-47, -7, 0)):
+        model = Demapper(flat)
+        cycles = [(0, 0)] * 4 + [(1, pack_block([(sample, sample)] * 8))] + [(0, 0)] * 40
+        out = run_stream(cycles, demapper=model)
+        check(f"count at {sample}", (unpack_llrs(out[4 + latency()][1])[0], model.saturation_count),
+              ([-31, magnitude, -31, magnitude], counted))
+
     # First block after rst_n rises in cycle 10 (sampled at the edge that ends it)
     levels = [False] * 10 + [True] * 50
     cycles = [(1, block)] * 60
