--- a/model/tap_adapt_model.sv
+++ b/model/tap_adapt_model.sv
@@ -128,8 +128,8 @@
   function automatic int saturate_code(int value);
     if (value > 63)
       return 63;
-    if (value < -64)
-      return -64;
+    if (value < -63)
+      return -63;
     return value;
   endfunction
 
