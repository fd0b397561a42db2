--- a/tb/tap_adapt_tb.sv
+++ b/tb/tap_adapt_tb.sv
@@ -256,7 +256,7 @@
   always @(negedge rst_n)
     if (models_ready) begin
       core_model.reset_asserted();
-      apb_model.core_reset_asserted($realtime);
+      apb_model.core_reset_asserted();
     end
 
   always @(negedge presetn)
@@ -739,6 +739,54 @@
     apb_wait(id);
   endtask
 
+  // rst_n pulses inside the access phase and the compute domain leaves reset before the
+  // next pclk edge, which is the edge at which the request of the access would rise
+  task automatic pulse_in_access(int id);
+    if (3.0 * clk_period >= pclk_period)
+      fail("pclk period too short for the compute domain to leave reset inside one pclk cycle");
+    wait (apb_state == APB_ACCESS && apb_current.id == id);
+    @(posedge clk);
+    #(0.3 * clk_period);
+    rst_n = 1'b0;
+    #(0.4 * clk_period);
+    rst_n = 1'b1;
+  endtask
+
+  // rst_n rises between pclk edges P0 and P1, CORE_RESET clears at P2 and rst_n falls again
+  // in the cycle after P2, so the accesses posted here are judged from P3 on; a short pulse
+  // rises again before P3
+  task automatic reset_after_release(int count, bit write, logic [11:0] address, logic [31:0] data,
+                                     bit short_pulse, output int ids [$]);
+    wait (apb_state == APB_IDLE && apb_queue.size() == 0);
+    to_pclk_phase(0.2);
+    rst_n = 1'b0;
+    wait_pclk(3);
+    #(pclk_period * 0.1);
+    rst_n = 1'b1;
+
+    @(posedge pclk);
+    #(pclk_period * 0.1);
+    ids.delete();
+    for (int k = 0; k < count; k++)
+      ids.push_back(apb_post(write, address, data));
+
+    @(posedge pclk);
+    #(pclk_period * 0.3);
+    if (apb_model.core_reset_seen() || apb_state != APB_SETUP || apb_current.id != ids[0])
+      fail("access not in its setup phase with CORE_RESET clear in the cycle after the release");
+    rst_n = 1'b0;
+    if (short_pulse) begin
+      #(0.5 * clk_period);
+      rst_n = 1'b1;
+    end else begin
+      wait_pclk(3);
+      #(pclk_period * 0.3);
+      rst_n = 1'b1;
+    end
+    apb_wait(ids[ids.size() - 1]);
+    wait_core_reset_released();
+  endtask
+
   task automatic power_on();
     #0.1;
     rst_n = 1'b0;
@@ -1234,6 +1282,129 @@
     check_latencies();
   endtask
 
+  // short compute reset in the access phase of a commit or a read
+  task automatic test_core_reset_pulse();
+    config_set_t setting;
+    logic [11:0] cut_reads [2];
+    logic [31:0] status;
+    int id;
+    int started;
+
+    power_on();
+    setting = make_config(256, 16, 2, 0, 0, 1'b0);
+
+    // commit with FREEZE at its reset value
+    write_config(setting);
+    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
+    pulse_in_access(id);
+    apb_wait(id);
+    if (result_error[id] || result_waits[id] != 0)
+      fail($sformatf("commit with a short compute reset in its access phase: pslverr %0b after %0d wait states",
+                     result_error[id], result_waits[id]));
+    wait_pclk(30);
+    read_status(status);
+    if (status != 32'h0000_0002)
+      fail($sformatf("STATUS 0x%08h after a commit with a short compute reset in its access phase, expected 0x00000002",
+                     status));
+
+    // the same with adaptation free to run
+    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
+    set_freeze(1'b0);
+    wait_clk(100);
+    started = core_model.windows_started;
+    id = apb_post(1'b1, ADDR_COMMIT, 32'h1);
+    pulse_in_access(id);
+    apb_wait(id);
+    if (result_error[id] || result_waits[id] != 0)
+      fail($sformatf("commit with a short compute reset in its access phase: pslverr %0b after %0d wait states",
+                     result_error[id], result_waits[id]));
+    wait_clk(2 * setting.window);
+    wait_pclk(30);
+    read_status(status);
+    if (status != 32'h0000_0000 || core_model.windows_started != started || tap_i != '0 || tap_q != '0)
+      fail($sformatf("commit with a short compute reset in its access phase and FREEZE clear: STATUS 0x%08h, %0d windows started",
+                     status, core_model.windows_started - started));
+
+    // gradient and code reads
+    cut_reads[0] = grad_address(5, 1'b0);
+    cut_reads[1] = code_address(10);
+    foreach (cut_reads[k]) begin
+      commit_config();
+      wait_updates(BANKS);
+      wait_bus_quiet();
+      id = apb_post(1'b0, cut_reads[k], '0);
+      pulse_in_access(id);
+      apb_wait(id);
+      if (!result_error[id] || result_data[id] != 0)
+        fail($sformatf("read of 0x%03h with a short compute reset in its access phase: pslverr %0b data 0x%08h",
+                       cut_reads[k], result_error[id], result_data[id]));
+      wait_core_reset_released();
+      id = apb_post(1'b0, grad_address(5, 1'b1), '0);
+      apb_wait(id);
+      if (result_error[id] || result_waits[id] == 0 || result_data[id] != 0)
+        fail($sformatf("GRAD_Q[5] after a read cut by a short compute reset: pslverr %0b data 0x%08h after %0d wait states",
+                       result_error[id], result_data[id], result_waits[id]));
+    end
+
+    commit_config();
+    wait_updates(2);
+    check_latencies();
+  endtask
+
+  // compute reset again in the first pclk cycle after CORE_RESET clears
+  task automatic test_core_reset_view();
+    config_set_t setting;
+    logic [11:0] cut_reads [2];
+    int ids [$];
+    int id;
+    int taken;
+    logic [31:0] status;
+
+    power_on();
+    setting = make_config(256, 16, 2, 0, 0, 1'b0);
+    set_stream(STREAM_RANDOM, 100, 100, 1'b1);
+    start_adapting(setting);
+    wait_updates(2);
+
+    // commit judged at the edge that sets CORE_RESET, with a long and a short reset
+    for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
+      taken = core_model.commits_taken;
+      reset_after_release(1, 1'b1, ADDR_COMMIT, 32'h1, short_pulse, ids);
+      if (result_error[ids[0]] || result_waits[ids[0]] != 0)
+        fail($sformatf("commit judged at the edge that set CORE_RESET: pslverr %0b after %0d wait states",
+                       result_error[ids[0]], result_waits[ids[0]]));
+      wait_pclk(20);
+      read_status(status);
+      if (status[0] || core_model.commits_taken != taken)
+        fail($sformatf("commit judged at the edge that set CORE_RESET was taken (STATUS 0x%08h)", status));
+    end
+
+    // status before and after the edge
+    reset_after_release(2, 1'b0, ADDR_STATUS, '0, 1'b0, ids);
+    if (result_data[ids[0]][4] || !result_data[ids[1]][4])
+      fail($sformatf("STATUS judged at the edge that set CORE_RESET 0x%08h, the next one 0x%08h",
+                     result_data[ids[0]], result_data[ids[1]]));
+
+    // reads started and then cut
+    cut_reads[0] = grad_address(7, 1'b0);
+    cut_reads[1] = code_address(2);
+    foreach (cut_reads[k]) begin
+      reset_after_release(1, 1'b0, cut_reads[k], '0, 1'b0, ids);
+      if (!result_error[ids[0]] || result_data[ids[0]] != 0 || result_waits[ids[0]] == 0)
+        fail($sformatf("read of 0x%03h judged at the edge that set CORE_RESET: pslverr %0b data 0x%08h after %0d wait states",
+                       cut_reads[k], result_error[ids[0]], result_data[ids[0]], result_waits[ids[0]]));
+      id = apb_post(1'b0, grad_address(7, 1'b1), '0);
+      apb_wait(id);
+      if (result_error[id] || result_waits[id] == 0 || result_data[id] != 0)
+        fail($sformatf("GRAD_Q[7] after a read cut by a compute reset: pslverr %0b data 0x%08h after %0d wait states",
+                       result_error[id], result_data[id], result_waits[id]));
+    end
+
+    commit_config();
+    wait_updates(2);
+    check_latencies();
+  endtask
+
   // apb reset
   task automatic test_apb_reset();
     config_set_t first;
@@ -1808,6 +1979,7 @@
       "commit": return 50000;
       "workload": return 40000;
       "apb_reset": return 40000;
+      "core_reset": return 60000;
       "apb_errors", "gaps": return 15000;
       default: return 30000;
     endcase
@@ -1852,7 +2024,15 @@
       "delays": test_delays();
       "latency": test_latency();
       "freeze": test_freeze();
-      "core_reset": test_core_reset();
+      // the bench has at most twelve runs, so the compute-reset run also
+      // takes the short pulses and the reset after a release, each from power-up
+      "core_reset": begin
+        test_core_reset();
+        test_core_reset_pulse();
+        test_core_reset_view();
+      end
+      "core_reset_pulse": test_core_reset_pulse();
+      "core_reset_view": test_core_reset_view();
       "apb_reset": test_apb_reset();
       "commit": test_commit();
       "readback": test_readback();
