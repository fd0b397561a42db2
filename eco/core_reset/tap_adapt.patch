diff --git a/rtl/tap_adapt.sv b/rtl/tap_adapt.sv
index ec6cdca..470a554 100644
--- a/rtl/tap_adapt.sv
+++ b/rtl/tap_adapt.sv
@@ -35,6 +35,7 @@ module tap_adapt #(
   logic compute_reset;
   logic preset_n_sync;
   logic core_reset_n_sync;
+  logic core_reset_seen;
   logic freeze;
   logic freeze_sync;
   logic commit_req;
@@ -110,6 +111,12 @@ module tap_adapt #(
     .rst_n_out(core_reset_n_sync)
   );
 
+  reset_view_sync u_pclk_core_view (
+    .clk       (pclk),
+    .rst_n_in  (rst_n),
+    .reset_seen(core_reset_seen)
+  );
+
   // register file and crossings
   tap_adapt_apb #(
     .NUM_LANES(NUM_LANES)
@@ -117,6 +124,7 @@ module tap_adapt #(
     .pclk               (pclk),
     .preset_n_sync      (preset_n_sync),
     .core_reset_n_sync  (core_reset_n_sync),
+    .core_reset_seen    (core_reset_seen),
     .psel               (psel),
     .penable            (penable),
     .pwrite             (pwrite),
