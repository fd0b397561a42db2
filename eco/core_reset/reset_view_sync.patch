diff --git a/rtl/reset_view_sync.sv b/rtl/reset_view_sync.sv
new file mode 100644
index 0000000..d8a2cf1
--- /dev/null
+++ b/rtl/reset_view_sync.sv
@@ -0,0 +1,23 @@
+module reset_view_sync (
+  input  logic clk,
+  input  logic rst_n_in,
+  output logic reset_seen
+);
+
+  logic first_stage;
+
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      first_stage <= 1'b0;
+    end else begin
+      first_stage <= 1'b1;
+    end
+  end
+
+  // the second stage has no asynchronous clear, so the output changes only at
+  // clk edges, and a pulse shorter than a period is still caught by the first
+  always_ff @(posedge clk) begin
+    reset_seen <= !first_stage;
+  end
+
+endmodule
