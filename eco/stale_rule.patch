diff -ruN a/rtl/pbr_checker.sv b/rtl/pbr_checker.sv
--- a/rtl/pbr_checker.sv	2026-12-25 08:55:42.768080896 +0000
+++ b/rtl/pbr_checker.sv	2026-12-25 08:58:49.394176292 +0000
@@ -558,6 +558,13 @@
   assign history_takes_part = history_present && received_history;
   assign slope_pass = ci_positive && ($signed({1'b0, cq_magnitude}) <= ci_bound);
 
+  // The verdict takes the rule's result that the tone before left here, a tone late.
+  logic history_ratio_held;
+
+  always_ff @(posedge clk) begin
+    if (stage[10]) history_ratio_held <= history_takes_part && history_ratio_fail;
+  end
+
   always_comb begin
     verdict_reasons = '0;
     verdict_reasons[REASON_CHANNEL] = !channel_ok;
@@ -570,7 +577,7 @@
     verdict_reasons[REASON_SLOPE] = channel_ok && slope_check && low_takes_part && high_takes_part
                                  && !slope_skip && !slope_pass;
     verdict_reasons[REASON_REPLAY] = channel_ok && replay_check && history_takes_part && replay_match;
-    verdict_reasons[REASON_HISTORY] = channel_ok && amp_check && history_takes_part && history_ratio_fail;
+    verdict_reasons[REASON_HISTORY] = channel_ok && amp_check && history_takes_part && history_ratio_held;
   end
 
   assign verdict_valid = stage[10];
