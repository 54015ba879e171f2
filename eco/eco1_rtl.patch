--- a/rtl/bps_llr.sv
+++ b/rtl/bps_llr.sv
@@ -3,7 +3,8 @@
 // The first stage turns each winning symbol back by its quadrant count, forms the four raw
 // max-log LLRs of the Gray-mapped axis pair and looks up a weight from the gap between the
 // second-best and best metrics. The second stage scales each raw LLR by its weight, rounds half
-// up and saturates to 6 bits into the output register, and counts the blocks that saturated.
+// up and clamps the sign LLRs to [-31, 31] into the output register, and counts the blocks that
+// saturated. The decoder reads sign and magnitude, so the range has no -32 (ECO 1).
 module bps_llr
   import bps_pkg::*;
 (
@@ -31,7 +32,7 @@
   localparam int PRODUCT_BITS = SIGN_BITS + WEIGHT_BITS + 1;
   localparam int SCALED_BITS = PRODUCT_BITS - 4;
   localparam logic signed [SCALED_BITS-1:0] LLR_MAX = SCALED_BITS'(31);
-  localparam logic signed [SCALED_BITS-1:0] LLR_MIN = SCALED_BITS'(-32);
+  localparam logic signed [SCALED_BITS-1:0] LLR_MIN = SCALED_BITS'(-31);
 
   typedef logic signed [SAMPLE_BITS-1:0] sample_t;
   typedef logic signed [SIGN_BITS-1:0] sign_t;
@@ -161,7 +162,7 @@
     end
   end
 
-  // Stage 2: scale, round half up, saturate. The magnitude LLRs lie in [-32, 32], so with a
+  // Stage 2: scale, round half up, clamp. The magnitude LLRs lie in [-32, 32], so with a
   // weight of at most 15 they stay inside [-30, 30] and need no clamp.
   always_comb begin
     for (int s = 0; s < LANES; s++) begin
