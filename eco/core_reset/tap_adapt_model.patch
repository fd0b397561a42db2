--- a/model/tap_adapt_model.sv
+++ b/model/tap_adapt_model.sv
@@ -629,9 +629,10 @@
       return !apb_second;
     endfunction
 
-    // the synchroniser output is registered once before any decision uses it
+    // the synchroniser output is registered once before any decision uses it, so the
+    // view changes only at pclk edges, also when rst_n falls in the cycle after a release
     function bit core_reset_seen();
-      return core_registered && !core_second;
+      return core_registered;
     endfunction
 
     function void apb_reset_asserted();
@@ -639,9 +640,7 @@
       apb_second = 0;
     endfunction
 
-    function void core_reset_asserted(realtime now);
-      if (core_second)
-        core_reset_changed = now;
+    function void core_reset_asserted();
       core_first = 0;
       core_second = 0;
     endfunction
@@ -661,9 +660,9 @@
       end
 
       previous = core_reset_seen();
-      core_registered = !core_second;
       core_second = rst_n && core_first;
       core_first = rst_n;
+      core_registered = !core_second;
       if (core_reset_seen() != previous)
         core_reset_changed = now;
       apb_second = presetn && apb_first;
@@ -691,13 +690,13 @@
       return BUSY_UNKNOWN;
     endfunction
 
-    // a commit completes at once, so a reset that starts during its access
-    // phase finds no handshake to cut and either answer leaves CONFIG_VALID clear
+    // a write judged before the reset is seen and completed at once has no handshake to cut,
+    // while one held back by a commit in flight may end either way, leaving CONFIG_VALID clear
     function outcome_t core_outcome(apb_access_t access);
       if (!access.core_reset_at_setup && !access.core_reset_later)
         return OUTCOME_NORMAL;
       if (!access.core_reset_at_setup && access.write)
-        return OUTCOME_EITHER;
+        return access.waits == 0 ? OUTCOME_NORMAL : OUTCOME_EITHER;
       // a read is answered against the state before the edge that raises pready
       if (!access.core_reset_at_setup && !access.core_reset_before_done)
         return OUTCOME_NORMAL;
@@ -802,10 +801,16 @@
         default: ;
       endcase
       if (!error) begin
-        core.request_commit(staging);
         commit_seen = 1;
         commit_time = access.done_time;
         commit_cut = 0;
+
+        // the request would rise at the edge at which the APB domain takes the reset,
+        // which cancels it, even when a short rst_n pulse has already left the compute domain
+        if (core_second)
+          core.request_commit(staging);
+        else
+          cut_commit(access.done_time);
       end
       return "";
     endfunction
