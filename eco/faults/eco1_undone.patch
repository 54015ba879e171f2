deliberate test bug: undoes ECO 1 in the patched copy, so that the sign LLRs clamp to -32 again

--- a/rtl/bps_llr.sv
+++ b/rtl/bps_llr.sv
@@ -32,7 +32,7 @@
   localparam int PRODUCT_BITS = SIGN_BITS + WEIGHT_BITS + 1;
   localparam int SCALED_BITS = PRODUCT_BITS - 4;
   localparam logic signed [SCALED_BITS-1:0] LLR_MAX = SCALED_BITS'(31);
-  localparam logic signed [SCALED_BITS-1:0] LLR_MIN = SCALED_BITS'(-31);
+  localparam logic signed [SCALED_BITS-1:0] LLR_MIN = SCALED_BITS'(-32);
 
   typedef logic signed [SAMPLE_BITS-1:0] sample_t;
   typedef logic signed [SIGN_BITS-1:0] sign_t;
