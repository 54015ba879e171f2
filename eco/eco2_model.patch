diff --git a/model/bps_model.py b/model/bps_model.py
index fc24f6c..f7495ea 100644
--- a/model/bps_model.py
+++ b/model/bps_model.py
@@ -178,9 +178,7 @@ def unwrap_block(indices, state, enable=True, phases=PHASES):
     steps = []
     for s in range(LANES):
         delta = indices[s] - previous[s]
-        if not enable:
-            steps.append(0)
-        elif delta > phases // 2:
+        if delta > phases // 2:
             steps.append(-1)
         elif delta < -(phases // 2):
             steps.append(1)
@@ -953,7 +951,39 @@ def selftest():
     counts, _, state = unwrap_block([5] * 8, UnwrapState(1, 3, False))
     check("first block", (counts, state.carry), ([1] * 8, 1))
     counts, slipped, state = unwrap_block([15] * 4 + [0] * 4, UnwrapState(2, 15, True), False)
-    check("disabled", (counts, slipped, state.carry, state.ref_index), ([0] * 8, False, 0, 0))
+    check("disabled", (counts, slipped, state.carry, state.ref_index), ([0] * 8, True, 0, 0))
+    _, slipped, _ = unwrap_block([15] * 4 + [0] * 4, UnwrapState(2, 15, True), True)
+    check("enabled slips the same", slipped, True)
+    counts, slipped, _ = unwrap_block([0] * 8, UnwrapState(1, 15, True), False)
+    check("disabled step from the reference", (counts, slipped), ([0] * 8, True))
+    _, slipped, _ = unwrap_block([3, 4, 5, 6, 7, 8, 9, 10], UnwrapState(0, 5, True), False)
+    check("disabled without a step", slipped, False)
+
+    # Slip count of a stream through two quadrant boundaries, with the unwrapper on and off.
+    # Identical clean blocks give identical winners, so the two counts must agree.
+    generator = random.Random(11)
+    levels = (-48, -16, 16, 48)
+    cycles = [(0, 0)] * 4
+    for n in range(120):
+        turn = complex(math.cos(math.radians(20 + 1.5 * n)), math.sin(math.radians(20 + 1.5 * n)))
+        symbols = []
+        for _ in range(LANES):
+            point = complex(generator.choice(levels), generator.choice(levels)) * turn
+            symbols.append((saturate(round(point.real), SAMPLE_MIN, SAMPLE_MAX),
+                            saturate(round(point.imag), SAMPLE_MIN, SAMPLE_MAX)))
+        cycles.append((1, pack_block(symbols)))
+    cycles += [(0, 0)] * 40
+    slips = {}
+    for enable in (True, False):
+        model = Demapper(Config(DEFAULT_WEIGHTS, DEFAULT_SHIFT, enable))
+        run_stream(cycles, demapper=model)
+        slips[enable] = model.slip_count
+    check("slips on and off", slips[False], slips[True])
+    check("slips of the ramp", slips[True] >= 2, True)
+    model = Demapper(Config(DEFAULT_WEIGHTS, DEFAULT_SHIFT, False))
+    model.slip_count = COUNT_MAX - 1
+    run_stream(cycles, demapper=model)
+    check("slip count saturates with the unwrapper off", model.slip_count, COUNT_MAX)
 
     # Derotation by the count: a symbol sent as (+48, +16) won by tile 0 after the
     # carrier passed +45 degrees arrives turned by +90 degrees, as (-16, +48)
