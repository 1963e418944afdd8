diff -ruN -x pbr_tb_history.svh -x pbr_tb_history_burst.svh a/tb/foreshore_pbr_tb.sv b/tb/foreshore_pbr_tb.sv
--- a/tb/foreshore_pbr_tb.sv
+++ b/tb/foreshore_pbr_tb.sv
@@ -91,6 +91,8 @@
   `include "pbr_tb_tone.svh"
   `include "pbr_tb_case.svh"
   `include "pbr_tb_host.svh"
+  `include "pbr_tb_history.svh"
+  `include "pbr_tb_history_burst.svh"
   `include "pbr_tb_reset.svh"
   `include "pbr_tb_first_cycle.svh"
 
@@ -160,6 +162,14 @@
     if (test_name == "host") begin
       tests_claimed++;
       test_host();
+
+      // The burst goes ahead of the history case, because a faulty rule can
+      // stall the history case until the watchdog ends the run.
+      if (case_name != test_name) begin
+        test_history_burst("history_burst");
+        history_engine_reset("history burst");
+        test_history();
+      end
       finish_bench();
     end
   end
diff -ruN -x pbr_tb_history.svh -x pbr_tb_history_burst.svh a/tb/pbr_tb_case.svh b/tb/pbr_tb_case.svh
--- a/tb/pbr_tb_case.svh
+++ b/tb/pbr_tb_case.svh
@@ -18,6 +18,8 @@
   logic [31:0] case_ctrl = '0;
   logic [31:0] case_irq_enable = '0;
   logic [31:0] case_quality = 32'h1;
+  int case_history_rejects = 0;
+  string case_root = "tests/cases";
 
   function automatic bit file_present(input string path);
     int handle;
@@ -30,7 +32,8 @@
   task automatic load_case(input string name);
     string folder;
     string files [7];
-    folder = {"tests/cases/", name, "/"};
+    if ($value$plusargs("cases=%s", folder)) case_root = folder;
+    folder = {case_root, "/", name, "/"};
     files = '{"counts.hex", "hop.hex", "writes.hex", "tones.hex", "expect_queue.hex", "expect_results.hex",
               "expect_profile.hex"};
     foreach (files[i]) begin
@@ -141,7 +144,7 @@
     logic [31:0] irq_expected;
     int headers;
     headers = case_words_of(WORD_HEADER) + extra_headers;
-    expected = {8'(tracker.orphans), 8'h00, 8'(headers % 256), 4'h0, 1'b0, 3'(tracker.open)};
+    expected = {8'(tracker.orphans), 8'(case_history_rejects), 8'(headers % 256), 4'h0, 1'b0, 3'(tracker.open)};
     reg_check(REG_STATUS, expected, 32'hFFFF_FFFF, {name, " final STATUS"});
     irq_expected = ((headers > 0) ? IRQ_DONE : 32'h0) | ((case_words_of(WORD_REJECT) > 0) ? IRQ_REJECT : 32'h0) |
                    ((case_words_of(WORD_ABORT) > 0) ? IRQ_ABORT : 32'h0);
diff -ruN -x pbr_tb_history.svh -x pbr_tb_history_burst.svh a/tb/pbr_tb_pkg.sv b/tb/pbr_tb_pkg.sv
--- a/tb/pbr_tb_pkg.sv
+++ b/tb/pbr_tb_pkg.sv
@@ -228,7 +228,7 @@
     case (index)
       0: return 32'h0000_003F;
       2: return 32'h0000_FFFF;
-      3: return 32'h0000_000F;
+      3: return 32'h0000_007F;
       4: return 32'h0000_000F;
       5: return 32'h0000_00FF;
       6: return 32'h0000_0007;
@@ -328,8 +328,9 @@
       WORD_PATH: return $sformatf("PATH proc %0d path %0d valid %0d m0 %0d t1 %0d D %0d snapshots %0d (%016h)",
                                   word[59:52], word[51:50], word[49], word[48:42], word[41:35],
                                   word[34:19], word[18:12], word);
-      WORD_REJECT: return $sformatf("REJECT proc %0d path %0d channel %0d step %0d reason %02h (%016h)",
-                                    word[59:52], word[51:50], word[49:43], word[42:36], word[35:30], word);
+      WORD_REJECT: return $sformatf("REJECT proc %0d path %0d channel %0d step %0d reason %02h%s (%016h)",
+                                    word[59:52], word[51:50], word[49:43], word[42:36], word[35:30],
+                                    word[29] ? " history" : "", word);
       WORD_ABORT: return $sformatf("ABORT proc %0d accepted %0d cause %0d (%016h)",
                                    word[59:52], word[51:43], word[42], word);
       default: return $sformatf("word of type %0h (%016h)", word[63:60], word);
