diff --git a/rtl/tap_adapt_apb.sv b/rtl/tap_adapt_apb.sv
index 861485b..68930ce 100644
--- a/rtl/tap_adapt_apb.sv
+++ b/rtl/tap_adapt_apb.sv
@@ -4,6 +4,7 @@ module tap_adapt_apb #(
   input  logic        pclk,
   input  logic        preset_n_sync,
   input  logic        core_reset_n_sync,
+  input  logic        core_reset_seen,
   input  logic        psel,
   input  logic        penable,
   input  logic        pwrite,
@@ -58,7 +59,6 @@ module tap_adapt_apb #(
   logic [2:0] reset_delay;
   logic domain_reset;
   logic staging_reset;
-  logic core_reset_delayed;
   logic core_reset;
 
   logic commit_ack_sync;
@@ -92,7 +92,10 @@ module tap_adapt_apb #(
   logic access_error;
   logic [31:0] register_data;
 
+  logic commit_pending;
+  logic commit_pending_next;
   logic commit_release;
+  logic commit_release_next;
   logic commit_busy;
   logic commit_idle;
   logic commit_start;
@@ -109,6 +112,8 @@ module tap_adapt_apb #(
   logic write_accepted;
   logic write_enable;
   logic read_start;
+  logic read_pending;
+  logic read_pending_next;
   logic read_load;
   logic read_finish;
   logic held_release;
@@ -133,13 +138,9 @@ module tap_adapt_apb #(
   assign staging_reset = reset_delay[1];
   assign domain_reset = apb_reset || (staging_reset && !reset_delay[2]);
 
-  // core_reset_n_sync asserts between pclk edges. Register it once so that
-  // every decision flop sees the same edge, and release with the synchroniser.
-  always_ff @(posedge pclk) begin
-    core_reset_delayed <= ~core_reset_n_sync;
-  end
-
-  assign core_reset = core_reset_delayed && !core_reset_n_sync;
+  // decisions take the compute reset from its own synchroniser, which changes
+  // only at pclk edges, so that every decision flop acts on the same edge
+  assign core_reset = core_reset_seen;
 
   // compute domain inputs
   sync_2ff u_commit_ack_sync (
@@ -201,7 +202,7 @@ module tap_adapt_apb #(
                      || (core_reset && !pwrite && select_remote)
                      || (core_reset && pwrite && commit_go);
 
-  assign commit_busy = commit_req || commit_release;
+  assign commit_busy = commit_pending || commit_release;
   assign commit_idle = !commit_busy && !commit_ack_sync;
   assign held_hit = held && held_tap == tap && select_gradient && gradient_q;
 
@@ -285,7 +286,7 @@ module tap_adapt_apb #(
           if (access_error) begin
             respond = 1'b1;
             respond_error = 1'b1;
-          end else if (read_req && read_ack_sync) begin
+          end else if (read_pending && read_ack_sync) begin
             state_next = READ_LOAD;
           end
         end
@@ -389,20 +390,27 @@ module tap_adapt_apb #(
   // commit handshake
   assign commit_start = write_enable && commit_go;
 
-  always_ff @(posedge pclk) begin
+  always_comb begin
+    commit_pending_next = commit_pending;
+    commit_release_next = commit_release;
     if (domain_reset || core_reset) begin
-      commit_req <= 1'b0;
-      commit_release <= 1'b0;
+      commit_pending_next = 1'b0;
+      commit_release_next = 1'b0;
     end else if (commit_start) begin
-      commit_req <= 1'b1;
-    end else if (commit_req && commit_ack_sync) begin
-      commit_req <= 1'b0;
-      commit_release <= 1'b1;
+      commit_pending_next = 1'b1;
+    end else if (commit_pending && commit_ack_sync) begin
+      commit_pending_next = 1'b0;
+      commit_release_next = 1'b1;
     end else if (commit_release && !commit_ack_sync) begin
-      commit_release <= 1'b0;
+      commit_release_next = 1'b0;
     end
   end
 
+  always_ff @(posedge pclk) begin
+    commit_pending <= commit_pending_next;
+    commit_release <= commit_release_next;
+  end
+
   // read handshake
   always_ff @(posedge pclk) begin
     if (read_start) begin
@@ -412,16 +420,28 @@ module tap_adapt_apb #(
 
   // a new request waits for the acknowledge of the previous one to fall,
   // which also covers an acknowledge left high by an APB reset
+  assign read_pending_next = !domain_reset && !core_reset && state == READ && !read_ack_sync;
+
   always_ff @(posedge pclk) begin
-    if (domain_reset || core_reset) begin
+    read_pending <= read_pending_next;
+  end
+
+  assign read_load = state == READ && read_pending && read_ack_sync;
+
+  // requests to the compute domain
+  // These copies clear as soon as rst_n falls. A request raised at an edge
+  // before the reset view has caught a short pulse would otherwise reach a
+  // compute domain already out of that reset, which would take it.
+  always_ff @(posedge pclk or negedge core_reset_n_sync) begin
+    if (!core_reset_n_sync) begin
+      commit_req <= 1'b0;
       read_req <= 1'b0;
     end else begin
-      read_req <= state == READ && !read_ack_sync;
+      commit_req <= commit_pending_next;
+      read_req <= read_pending_next;
     end
   end
 
-  assign read_load = state == READ && read_req && read_ack_sync;
-
   always_ff @(posedge pclk) begin
     if (read_load) begin
       holding <= read_data;
