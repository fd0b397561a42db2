--- a/rtl/tap_adapt_update.sv
+++ b/rtl/tap_adapt_update.sv
@@ -38,8 +38,12 @@
       distance = {5'b0, amount};
     end
     total = 8'(code) + distance;
-    if (total[7] != total[6]) begin
-      return {total[7], {6{!total[7]}}};
+    // the tap DACs take a sign and magnitude, so -64 has no setting
+    if (total > 8'sd63) begin
+      return 7'sd63;
+    end
+    if (total < -8'sd63) begin
+      return -7'sd63;
     end
     return total[6:0];
   endfunction
