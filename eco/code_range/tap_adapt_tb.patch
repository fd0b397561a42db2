--- a/tb/tap_adapt_tb.sv
+++ b/tb/tap_adapt_tb.sv
@@ -263,6 +263,12 @@
     if (models_ready)
       apb_model.apb_reset_asserted();
 
+  // no tap code at -64
+  always @(negedge clk)
+    for (int tap = 0; tap < TAPS; tap++)
+      if (tap_i[7 * tap +: 7] === 7'h40 || tap_q[7 * tap +: 7] === 7'h40)
+        fail($sformatf("tap %0d at %0.3f ns: code -64 at the ports", tap, $realtime));
+
   function automatic void check_taps();
     bit bank_changed [BANKS];
 
@@ -1598,13 +1604,49 @@
     check_latencies();
   endtask
 
+  // whole sweeps at one step, from frozen to frozen
+  task automatic sweep_codes(int step, int sweeps);
+    apb_write(ADDR_STEP, 32'(step));
+    commit_config();
+    set_freeze(1'b0);
+
+    // the freeze lands inside the last window, which still runs to its update,
+    // so that every bank takes the same number of steps
+    wait_updates(BANKS * sweeps - 1);
+    set_freeze(1'b1);
+    wait_frozen();
+  endtask
+
+  // even taps' I code at the given rail, Q and odd taps opposite
+  task automatic check_rails(int even_i);
+    int ids [$];
+
+    for (int tap = 0; tap < TAPS; tap++)
+      ids.push_back(apb_post(1'b0, code_address(tap), '0));
+    apb_wait(ids[TAPS - 1]);
+
+    for (int tap = 0; tap < TAPS; tap++) begin
+      int want_i;
+      int want_q;
+      logic [31:0] word;
+      want_i = tap % 2 == 0 ? even_i : -even_i;
+      want_q = -want_i;
+      word = {16'b0, 8'(want_q), 8'(want_i)};
+      if ($signed(tap_i[7 * tap +: 7]) != want_i || $signed(tap_q[7 * tap +: 7]) != want_q)
+        fail($sformatf("tap %0d at the rails: expected I %0d Q %0d, got I %0d Q %0d", tap, want_i, want_q,
+                       $signed(tap_i[7 * tap +: 7]), $signed(tap_q[7 * tap +: 7])));
+      if (result_error[ids[tap]] || result_data[ids[tap]] !== word)
+        fail($sformatf("CODE[%0d] 0x%08h at the rails, pslverr %0b, expected 0x%08h", tap,
+                       result_data[ids[tap]], result_error[ids[tap]], word));
+    end
+  endtask
+
   // code saturation, deadband and dither
   task automatic test_codes_dither();
     config_set_t setting;
     int shifts [6] = '{0, 4, 7, 10, 13, 15};
     int tap_a;
     int tap_b;
-    logic [31:0] data;
     bit seen_down [TAPS][2];
     bit seen_up [TAPS][2];
 
@@ -1645,7 +1687,27 @@
         if (!seen_down[tap][part] || !seen_up[tap][part])
           fail($sformatf("tap %0d %s did not pass its threshold both ways at zero step", tap, part == 0 ? "I" : "Q"));
 
-    // to the limits and held there
+    // every code to both rails at steps 7 and 1, and one step back
+    set_freeze(1'b1);
+    wait_frozen();
+    setting = make_config(256, 0, 7, 1000000, 0, 1'b0);
+    foreach (setting.delay[tap])
+      setting.delay[tap] = correlation_delay[tap % 2];
+    write_config(setting);
+    correlation_gain_i = '{-1, 1};
+    correlation_gain_q = '{1, -1};
+    sweep_codes(7, 10);
+    sweep_codes(1, 1);
+    check_rails(63);
+
+    correlation_gain_i = '{1, -1};
+    correlation_gain_q = '{-1, 1};
+    sweep_codes(1, 1);
+    sweep_codes(7, 18);
+    sweep_codes(1, 1);
+    check_rails(-63);
+
+    // dither scalings, two correlated taps
     setting = make_config(256, 16, 7, 1000000, 0, 1'b0);
     tap_a = 0;
     tap_b = 9;
@@ -1654,25 +1716,9 @@
         setting.delay[tap] = random_range(0, HISTORY_DEPTH - 1);
     setting.delay[tap_a] = correlation_delay[0];
     setting.delay[tap_b] = correlation_delay[1];
-    correlation_gain_i = '{-2, 0};
-    correlation_gain_q = '{0, 2};
-    write_config(setting);
-    commit_config();
-    wait_sweeps(11);
-    if (core_model.code_i[tap_a] != 63 || core_model.code_q[tap_b] != -64)
-      fail($sformatf("codes did not reach the limits: tap %0d I %0d, tap %0d Q %0d", tap_a,
-                     core_model.code_i[tap_a], tap_b, core_model.code_q[tap_b]));
-    wait_sweeps(1);
-    apb_read(code_address(tap_a), data);
-    if (data[7:0] != 8'h3F)
-      fail($sformatf("CODE[%0d] 0x%08h at the upper limit", tap_a, data));
-    apb_read(code_address(tap_b), data);
-    if (data[15:8] != 8'hC0)
-      fail($sformatf("CODE[%0d] 0x%08h at the lower limit", tap_b, data));
-
-    // dither scalings, reversed correlation
     correlation_gain_i = '{2, 0};
     correlation_gain_q = '{0, -2};
+    set_freeze(1'b0);
     foreach (shifts[k]) begin
       setting.dither_enable = 1'b1;
       setting.dither_shift = shifts[k];
@@ -1758,7 +1804,8 @@
   function automatic int watchdog_cycles(string name);
     case (name)
       "readback": return 90000;
-      "commit", "codes_dither": return 50000;
+      "codes_dither": return 70000;
+      "commit": return 50000;
       "workload": return 40000;
       "apb_reset": return 40000;
       "apb_errors", "gaps": return 15000;
