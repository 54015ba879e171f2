diff --git a/rtl/bps_unwrap.sv b/rtl/bps_unwrap.sv
index 8204b8a..902c732 100644
--- a/rtl/bps_unwrap.sv
+++ b/rtl/bps_unwrap.sv
@@ -64,7 +64,7 @@ module bps_unwrap
       end else begin
         step[s] = 2'd0;
       end
-      slipped[s] = enable && (step[s] != 2'd0);
+      slipped[s] = step[s] != 2'd0;
     end
   end
 
