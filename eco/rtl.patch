--- a/rtl/ctrl/hge_control.sv
+++ b/rtl/ctrl/hge_control.sv
@@ -55,6 +55,8 @@
   output logic         res_load,
   output logic [127:0] res_coef,
   output logic [11:0]  res_count,
+  output logic [1:0]   res_reason,
+  output logic [15:0]  res_hyps,
 
   output logic [31:0]  stat_draws,
   output logic [31:0]  stat_rejects,
@@ -181,6 +183,7 @@
   logic         finish_drain;
   logic         stop_now;
   logic         retire_now;
+  logic         rule_stop;
   logic         take_best_oldest;
   logic         take_best_refit;
   logic         score_count_now;
@@ -290,6 +293,20 @@
   assign res_coef  = best;
   assign res_count = best_count;
 
+  // stop reason of the result: 0 no estimation (fewer than four matches),
+  // 1 the stopping rule, 2 the draw limit. The hypothesis count is that of
+  // STAT_HYPOTHESES, at most MAX_DRAWS, so its low 16 bits hold it whole.
+  assign res_reason = (est_n < 12'd4) ? 2'd0 : (rule_stop ? 2'd1 : 2'd2);
+  assign res_hyps   = (est_n < 12'd4) ? 16'd0 : stat_hypotheses[15:0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start_frame) begin
+      rule_stop <= 1'b0;
+    end else if (stop_now && est_state == E_RUN) begin
+      rule_stop <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       est_state     <= E_IDLE;
--- a/rtl/ctrl/hge_core.sv
+++ b/rtl/ctrl/hge_core.sv
@@ -159,6 +159,8 @@
   logic         res_load;
   logic [127:0] res_coef;
   logic [11:0]  res_count;
+  logic [1:0]   res_reason;
+  logic [15:0]  res_hyps;
   logic         frame_sent;
 
   hge_core_regs u_regs (
@@ -371,6 +373,8 @@
     .res_load             (res_load),
     .res_coef             (res_coef),
     .res_count            (res_count),
+    .res_reason           (res_reason),
+    .res_hyps             (res_hyps),
     .stat_draws           (stat_draws),
     .stat_rejects         (stat_rejects),
     .stat_pretest_rejects (stat_pretest_rejects),
@@ -511,6 +515,8 @@
     .load          (res_load),
     .load_coef     (res_coef),
     .load_count    (res_count),
+    .load_reason   (res_reason),
+    .load_hyps     (res_hyps),
     .free          (res_free),
     .busy          (res_busy),
     .frame_sent    (frame_sent),
--- a/rtl/ctrl/hge_result.sv
+++ b/rtl/ctrl/hge_result.sv
@@ -6,6 +6,8 @@
   input  logic         load,
   input  logic [127:0] load_coef,
   input  logic [11:0]  load_count,
+  input  logic [1:0]   load_reason,
+  input  logic [15:0]  load_hyps,
   output logic         free,
   output logic         busy,
   output logic         frame_sent,
@@ -19,6 +21,8 @@
   logic [3:0]   beat;
   logic [127:0] coef;
   logic [11:0]  count;
+  logic [1:0]   reason;
+  logic [15:0]  hyps;
   logic         buffer_gclk;
   logic         out_valid;
   logic         advance;
@@ -42,7 +46,9 @@
 
   always_ff @(posedge buffer_gclk) begin
     coef  <= load_coef;
-    count <= load_count;
+    count  <= load_count;
+    reason <= load_reason;
+    hyps   <= load_hyps;
   end
 
   // next beat, the Q2.13 code as an exact FP32 value
@@ -57,7 +63,7 @@
     end
     normal = magnitude << (4'd15 - top_bit);
     if (beat == 4'd8) begin
-      word = {20'd0, count};
+      word = {hyps, 2'd0, reason, count};
     end else if (code == 16'd0) begin
       word = 32'd0;
     end else begin
--- a/rtl/top/hge_regport.sv
+++ b/rtl/top/hge_regport.sv
@@ -18,7 +18,7 @@
   input  logic [31:0] complete_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A484710;
+  localparam logic [31:0] ID_VALUE = 32'h5A484720;
 
   logic        clear_n;
   logic        req_in;
