Release 1.1, reset check: the bench keeps the check pulse of a result sampled
at the early reset's edge, and shows each check bit of such a result one edge
later (test=reset).

--- a/tb/ulladulla_tb.sv
+++ b/tb/ulladulla_tb.sv
@@ -521,10 +521,11 @@
     logic [7:0] expected_code;
 
     // Results
-    if (reset_seen && cycle == reset_edge + 2) begin
+    // Expected checks stay. The check register clears one edge after the
+    // instruction path, so a result sampled at R+2 still has its pulse at R+3,
+    // and no result after it is expected.
+    if (reset_seen && cycle == reset_edge + 2)
       flush_instructions();
-      expected_checks.delete();
-    end
     if (result_valid) begin
       issue_record_t record;
       int latency;
@@ -1653,6 +1654,50 @@
     wait_quiet();
   endtask
 
+  // A lone MAC on the register whose check fails on code bit code_bit and no other
+  task automatic failing_mac(int code_bit, int register);
+    case (code_bit)
+      7: begin
+        issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 1 << CHECK_FOLD), random64());
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_FOLD), random64());
+        wait_quiet();
+        issue(mac(OP_MAC_FOLD, register, 1, 0, 7, 1, 28, 2, 12), random64());
+      end
+      6: begin
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_CARRY), random64());
+        issue(mac(OP_MAC, register, 1, 0, 5, 1, 20, 2, 14), random64());
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
+        issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 1 << CHECK_CARRY), random64());
+        wait_quiet();
+        issue(mac(OP_MAC, register, 0, 0, 6, 1, 24, 2, 12), random64());
+      end
+      5: begin
+        issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 1 << CHECK_RESULT_15), random64());
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_RESULT_15), random64());
+        wait_quiet();
+        issue(mac(OP_MAC_LOW, register, 1, 0, 5, 1, 20, 2, 12), random64());
+      end
+      4: begin
+        issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 1 << CHECK_RESULT_7), random64());
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_RESULT_7), random64());
+        wait_quiet();
+        issue(mac(OP_MAC, register, 1, 0, 4, 1, 16, 2, 12), random64());
+      end
+      3: begin
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 1 << INJECT_CARRY), random64());
+        issue(mac(OP_MAC, register ^ 1, 1, 0, 2, 1, 8, 2, 14), random64());
+        issue(configuration(ITEM_INJECT, 0, 0, 0, 0), random64());
+        issue(configuration(ITEM_CHECK_ENABLE, 0, 0, 0, 1 << CHECK_CARRY), random64());
+        wait_quiet();
+        issue(mac(OP_MAC_FOLD, register, 1, 0, 3, 1, 12, 2, 12), random64());
+      end
+      default: fail($sformatf("bench error: no failing MAC for code bit %0d", code_bit));
+    endcase
+    if (expected_results[$].outcome.code != 8'((1 << code_bit) | register))
+      fail($sformatf("bench error: MAC for code bit %0d expects code %02h", code_bit,
+                     expected_results[$].outcome.code));
+  endtask
+
   task automatic readback_window(logic [9:0] address);
     l2_read(address);
     wait_l2();
@@ -1725,6 +1770,25 @@
       observe_reset_values();
     end
 
+    // Each check failing on a result sampled at R+2. Its pulse comes at R+3.
+    for (int code_bit = 3; code_bit < 8; code_bit++) begin
+      longint checks_before;
+      failing_mac(code_bit, code_bit - 1);
+      accept_edge = last_issue_accept_edge;
+      results_before = results_seen;
+      checks_before = check_pulses;
+      idle(latency - 3);
+      r_edge = edge_count + 1;
+      reset_pulse(RESET_EDGES);
+      wait_release();
+      if (results_seen - results_before != 1 || last_result_edge != r_edge + 2)
+        fail($sformatf("check bit %0d: result of the MAC accepted at %0d not sampled at R+2 = %0d", code_bit,
+                       accept_edge, r_edge + 2));
+      if (check_pulses - checks_before != 1)
+        fail($sformatf("check bit %0d: %0d check pulses expected after the reset at %0d", code_bit,
+                       check_pulses - checks_before, r_edge));
+    end
+
     // Reset in every cycle of an L2 transfer
     for (int offset = 0; offset <= L2_LATENCY_MAX + 1; offset++) begin
       logic [9:0] address = window_address(10, offset);
