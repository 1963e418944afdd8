diff -ruN a/rtl/foreshore_pbr.sv b/rtl/foreshore_pbr.sv
--- a/rtl/foreshore_pbr.sv	2026-12-26 08:41:08.363609903 +0000
+++ b/rtl/foreshore_pbr.sv	2026-12-26 08:41:08.373481470 +0000
@@ -180,6 +180,7 @@
   logic        replay_check;
   logic [15:0] cfo_rate;
   logic [3:0]  amp_ratio;
+  logic [2:0]  history_ratio;
   logic [3:0]  slope_tol;
   logic [7:0]  replay_tol;
   logic [2:0]  peak_shift;
@@ -194,6 +195,7 @@
   logic        music_busy;
   logic        event_done;
   logic        event_reject;
+  logic        event_history;
   logic        event_abort;
 
   // procedure hand-over
@@ -316,6 +318,7 @@
     .replay_check     (replay_check),
     .cfo_rate         (cfo_rate),
     .amp_ratio        (amp_ratio),
+    .history_ratio    (history_ratio),
     .slope_tol        (slope_tol),
     .replay_tol       (replay_tol),
     .peak_shift       (peak_shift),
@@ -329,6 +332,7 @@
     .event_done       (event_done),
     .event_reject     (event_reject),
     .event_abort      (event_abort),
+    .event_history    (event_history),
     .hop_req          (host_hop_req),
     .hop_we           (host_hop_we),
     .hop_wmask        (host_hop_wmask),
@@ -358,6 +362,7 @@
     .replay_check      (replay_check),
     .cfo_rate          (cfo_rate),
     .amp_ratio         (amp_ratio),
+    .history_ratio     (history_ratio),
     .slope_tol         (slope_tol),
     .replay_tol        (replay_tol),
     .quality_min       (quality_min),
@@ -379,6 +384,7 @@
     .orphans           (orphans),
     .event_reject      (event_reject),
     .event_abort       (event_abort),
+    .event_history     (event_history),
     .hop_p1_req        (hop_p1_req),
     .hop_p1_addr       (hop_p1_addr),
     .hop_p1_rvalid     (hop_p1_rvalid),
diff -ruN a/rtl/pbr_checker.sv b/rtl/pbr_checker.sv
--- a/rtl/pbr_checker.sv	2026-12-26 08:41:08.363974906 +0000
+++ b/rtl/pbr_checker.sv	2026-12-26 08:44:29.808788254 +0000
@@ -34,6 +34,7 @@
   input  logic             replay_check,
   input  logic [15:0]      cfo_rate,
   input  logic [3:0]       amp_ratio,
+  input  logic [2:0]       history_ratio,
   input  logic [3:0]       slope_tol,
   input  logic [7:0]       replay_tol,
 
@@ -63,7 +64,8 @@
 
   // verdict in cycle 10
   output logic             verdict_valid,
-  output logic [5:0]       verdict_reasons,
+  output logic [6:0]       verdict_reasons,
+  output logic             verdict_channel_ok,
   output logic             rej_event,
   output logic [1:0]       rej_event_path,
   output logic [6:0]       rej_event_channel,
@@ -556,6 +558,30 @@
   assign v = ({16{two_way}} & rq) | ({16{stage[3]}} & sin_value)
            | ({16{stage[6]}} & {{6{ry_q[9]}}, ry_q}) | ({16{stage[8]}} & {{5{s2_q[10]}}, s2_q});
 
+  // history rule, registered beside the amplitude compares
+  logic history_ratio_fail;
+
+  pbr_history_rule u_history_rule (
+    .clk                (clk),
+    .tone_loaded        (stage[1]),
+    .result_taken       (stage[9]),
+    .y_magnitude        (y_magnitude),
+    .history_magnitude  (history_magnitude),
+    .history_ratio      (history_ratio),
+    .history_ratio_fail (history_ratio_fail)
+  );
+
+  // The rule's compare is a two-cycle path from stage 8 into its result,
+  // taken at the end of stage 9, so its operands must not change at the start
+  // of stage 9. The code loads in stage 1, and the magnitudes follow two
+  // cycles after yi, yq and the history word, which load in stages 4 and 5.
+  // No tone may therefore be in stage 1 while another is in stage 8, or in
+  // stage 4 or 5 while another is in stage 6.
+  always_ff @(posedge clk) begin
+    assert (((stage[1] && stage[8]) || ((stage[4] || stage[5]) && stage[6])) !== 1'b1)
+      else $error("%m: history rule operands loaded in stage %b", stage);
+  end
+
   // verdict
   logic low_takes_part;
   logic high_takes_part;
@@ -579,9 +605,11 @@
     verdict_reasons[REASON_SLOPE] = channel_ok && slope_check && low_takes_part && high_takes_part
                                  && !slope_skip && !slope_pass;
     verdict_reasons[REASON_REPLAY] = channel_ok && replay_check && history_takes_part && replay_match;
+    verdict_reasons[REASON_HISTORY] = channel_ok && amp_check && history_takes_part && history_ratio_fail;
   end
 
   assign verdict_valid = stage[10];
+  assign verdict_channel_ok = channel_ok;
   assign rej_event = stage[10] && (verdict_reasons != '0);
   assign rej_event_path = path;
   assign rej_event_channel = channel;
diff -ruN a/rtl/pbr_history_fields.sv b/rtl/pbr_history_fields.sv
--- a/rtl/pbr_history_fields.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pbr_history_fields.sv	2026-12-26 08:41:08.374161343 +0000
@@ -0,0 +1,37 @@
+// Register fields of the change order
+//
+// AMP.history_ratio holds the rule's code, and STATUS.history_rejects counts
+// the REJECT words that carry the history reason. The count saturates at
+// 255, and a write to AMP with bit 7 set clears it.
+module pbr_history_fields (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       amp_write,
+  input  logic [3:0] amp_wdata,
+  input  logic       history_reject,
+  output logic [2:0] history_ratio,
+  output logic [7:0] history_rejects
+);
+
+  logic history_clear;
+
+  // A clear in the cycle of a reject leaves that reject counted.
+  assign history_clear = amp_write && amp_wdata[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      history_ratio <= 3'd0;
+      history_rejects <= 8'd0;
+    end else begin
+      if (amp_write) begin
+        history_ratio <= amp_wdata[2:0];
+      end
+      if (history_clear) begin
+        history_rejects <= {7'd0, history_reject};
+      end else if (history_reject && history_rejects != 8'hff) begin
+        history_rejects <= history_rejects + 8'd1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pbr_history_rule.sv b/rtl/pbr_history_rule.sv
--- a/rtl/pbr_history_rule.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pbr_history_rule.sv	2026-12-26 08:44:29.808358400 +0000
@@ -0,0 +1,54 @@
+// History rule of the change order
+//
+// A tone fails when its magnitude m(y) departs from its history's m(h) by more
+// than L = m(h) >> (8 - k), where k is the code and 0 turns the rule off. The
+// whole magnitudes are compared over two cycles, from the history magnitude's
+// register to the result's, which sits beside the checker's amplitude compares
+// so that the verdict reads it from a flop.
+module pbr_history_rule (
+  input  logic        clk,
+  input  logic        tone_loaded,
+  input  logic        result_taken,
+  input  logic [15:0] y_magnitude,
+  input  logic [15:0] history_magnitude,
+  input  logic [2:0]  history_ratio,
+  output logic        history_ratio_fail
+);
+
+  // The code is taken once for each tone, in the cycle after its load, so
+  // that it holds across the two-cycle compare whenever the host writes it.
+  logic [2:0] ratio;
+
+  always_ff @(posedge clk) begin
+    if (tone_loaded) begin
+      ratio <= history_ratio;
+    end
+  end
+
+  // L is floor(m(h) / 2^(8 - k)), and since the departure d = m(y) - m(h) is
+  // a whole number it exceeds L exactly when it exceeds m(h) / 2^(8 - k). A
+  // tone above its history fails when d - L - 1 is not negative, and one
+  // below when ~d - L is not (~d is -d - 1), so d is folded to its ones'
+  // complement when negative and one carry decides both sides.
+  logic [14:0] history_limit;
+  logic [16:0] departure;
+  logic [15:0] folded;
+  logic [15:0] limit_complement;
+  logic [16:0] beyond;
+  logic        history_outside;
+
+  assign history_limit = history_magnitude[15:1] >> ~ratio;
+  assign departure = 17'(y_magnitude) - 17'(history_magnitude);
+  assign folded = departure[15:0] ^ {16{departure[16]}};
+  assign limit_complement = ~{1'b0, history_limit};
+  assign beyond = 17'(folded) + 17'(limit_complement) + 17'(departure[16]);
+  assign history_outside = (ratio != 3'd0) && beyond[16];
+
+  // The result is taken only at the end of the compare's second cycle.
+  always_ff @(posedge clk) begin
+    if (result_taken) begin
+      history_ratio_fail <= history_outside;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pbr_intake.sv b/rtl/pbr_intake.sv
--- a/rtl/pbr_intake.sv	2026-12-26 08:41:08.364276872 +0000
+++ b/rtl/pbr_intake.sv	2026-12-26 08:41:08.374537387 +0000
@@ -26,6 +26,7 @@
   input  logic             replay_check,
   input  logic [15:0]      cfo_rate,
   input  logic [3:0]       amp_ratio,
+  input  logic [2:0]       history_ratio,
   input  logic [3:0]       slope_tol,
   input  logic [7:0]       replay_tol,
   input  logic [1:0]       quality_min,
@@ -53,6 +54,7 @@
   output logic [7:0]       orphans,
   output logic             event_reject,
   output logic             event_abort,
+  output logic             event_history,
 
   // hop memory port 1
   output logic             hop_p1_req,
@@ -307,7 +309,8 @@
   logic        received_high;
   logic        received_history;
   logic        verdict_valid;
-  logic [5:0]  verdict_reasons;
+  logic [6:0]  verdict_reasons;
+  logic        verdict_channel_ok;
   logic [31:0] product_word;
   logic [31:0] reflector_word;
 
@@ -332,6 +335,7 @@
     .replay_check       (replay_check),
     .cfo_rate           (cfo_rate),
     .amp_ratio          (amp_ratio),
+    .history_ratio      (history_ratio),
     .slope_tol          (slope_tol),
     .replay_tol         (replay_tol),
     .received_low       (received_low),
@@ -352,6 +356,7 @@
     .refl_p1_rdata      (refl_p1_rdata),
     .verdict_valid      (verdict_valid),
     .verdict_reasons    (verdict_reasons),
+    .verdict_channel_ok (verdict_channel_ok),
     .rej_event          (rej_event),
     .rej_event_path     (rej_event_path),
     .rej_event_channel  (rej_event_channel),
@@ -394,8 +399,13 @@
     end
   end
 
+  // The history reason shares the register of the channel reason. Only
+  // tones on channels 0 to 78 are tested against their history, so the
+  // checker's channel check tells the two apart when the REJECT word is
+  // built. The checker holds it until the next tone is loaded, which is
+  // after the write cycle.
   always_ff @(posedge clk) begin
-    reject_reasons <= verdict_reasons;
+    reject_reasons <= verdict_reasons[5:0] | {5'd0, verdict_reasons[REASON_HISTORY]};
   end
 
   // bank writes in cycle 11
@@ -604,6 +614,8 @@
   logic        abort_cause;
   logic [63:0] abort_word;
   logic [63:0] reject_word;
+  logic        channel_reason;
+  logic        history_reason;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -628,11 +640,14 @@
   end
 
   assign abort_word = {RES_ABORT, abort_number, abort_accepted, abort_cause, 42'd0};
+  assign channel_reason = reject_reasons[REASON_CHANNEL] && !verdict_channel_ok;
+  assign history_reason = reject_reasons[REASON_CHANNEL] && verdict_channel_ok;
   assign reject_word = {RES_REJECT, number_at(slot_number, tone_slot), tone_path, tone_channel, tone_step,
-                        reject_reasons, 30'd0};
+                        reject_reasons[5:1], channel_reason, history_reason, 29'd0};
   assign queue_push = abort_push || write_reject;
   assign queue_word = abort_push ? abort_word : reject_word;
   assign event_reject = write_reject;
+  assign event_history = write_reject && history_reason;
   assign event_abort = abort_push;
 
   // checks
diff -ruN a/rtl/pbr_pkg.sv b/rtl/pbr_pkg.sv
--- a/rtl/pbr_pkg.sv	2026-12-26 08:41:08.365127574 +0000
+++ b/rtl/pbr_pkg.sv	2026-12-26 08:41:08.374844241 +0000
@@ -32,12 +32,13 @@
   localparam logic [3:0] RES_ABORT = 4'h4;
 
   // reject reason bits
-  localparam int REASON_BITS = 6;
+  localparam int REASON_BITS = 7;
   localparam int REASON_CHANNEL = 0;
   localparam int REASON_HOP = 1;
   localparam int REASON_DUPLICATE = 2;
   localparam int REASON_AMPLITUDE = 3;
   localparam int REASON_SLOPE = 4;
   localparam int REASON_REPLAY = 5;
+  localparam int REASON_HISTORY = 6;
 
 endpackage
diff -ruN a/rtl/pbr_regs.sv b/rtl/pbr_regs.sv
--- a/rtl/pbr_regs.sv	2026-12-26 08:41:08.365223754 +0000
+++ b/rtl/pbr_regs.sv	2026-12-26 08:41:08.375121320 +0000
@@ -27,6 +27,7 @@
   output logic              replay_check,
   output logic [15:0]       cfo_rate,
   output logic [3:0]        amp_ratio,
+  output logic [2:0]        history_ratio,
   output logic [3:0]        slope_tol,
   output logic [7:0]        replay_tol,
   output logic [2:0]        peak_shift,
@@ -42,6 +43,7 @@
   input  logic              event_done,
   input  logic              event_reject,
   input  logic              event_abort,
+  input  logic              event_history,
 
   // u_hop port 0
   output logic              hop_req,
@@ -83,6 +85,7 @@
   logic [15:0][31:0] read_words;
   logic [5:0]        ctrl;
   logic [7:0]        done_count;
+  logic [7:0]        history_rejects;
   logic [2:0]        irq_enable;
   logic [2:0]        irq_status;
   logic [2:0]        irq_enable_next;
@@ -113,6 +116,17 @@
   assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
   assign irq_enable_next = write_word[IRQ_ENABLE] ? reg_wdata[2:0] : irq_enable;
 
+  // change order fields
+  pbr_history_fields u_history_fields (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .amp_write       (write_word[AMP]),
+    .amp_wdata       (reg_wdata[7:4]),
+    .history_reject  (event_history),
+    .history_ratio   (history_ratio),
+    .history_rejects (history_rejects)
+  );
+
   // registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -173,9 +187,9 @@
 
   // read words
   assign read_words[CTRL] = {26'd0, ctrl};
-  assign read_words[STATUS] = {orphans, 8'd0, done_count, 4'd0, ifft_busy || music_busy, busy_slots};
+  assign read_words[STATUS] = {orphans, history_rejects, done_count, 4'd0, ifft_busy || music_busy, busy_slots};
   assign read_words[CFO] = {16'd0, cfo_rate};
-  assign read_words[AMP] = {28'd0, amp_ratio};
+  assign read_words[AMP] = {25'd0, history_ratio, amp_ratio};
   assign read_words[SLOPE] = {28'd0, slope_tol};
   assign read_words[REPLAY] = {24'd0, replay_tol};
   assign read_words[PEAK] = {29'd0, peak_shift};
diff -ruN a/rtl/pbr_result.sv b/rtl/pbr_result.sv
--- a/rtl/pbr_result.sv	2026-12-26 08:41:08.365319643 +0000
+++ b/rtl/pbr_result.sv	2026-12-26 08:41:08.375349146 +0000
@@ -12,7 +12,7 @@
   // reject queue
   input  logic             queue_push,
   /* verilator lint_off UNUSEDSIGNAL */
-  // REJECT and ABORT words have no fields below bit 29, which the change order reserves
+  // REJECT and ABORT words have no fields below bit 29
   input  logic [63:0]      queue_word,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [2:0]       queue_free,
