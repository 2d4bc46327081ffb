diff -ru a/rtl/ctrl/hge_control.sv b/rtl/ctrl/hge_control.sv
--- a/rtl/ctrl/hge_control.sv
+++ b/rtl/ctrl/hge_control.sv
@@ -57,6 +57,7 @@
   output logic [11:0]  res_count,
   output logic [1:0]   res_reason,
   output logic [15:0]  res_hyps,
+  output logic         res_refined,
 
   output logic [31:0]  stat_draws,
   output logic [31:0]  stat_rejects,
@@ -134,6 +135,7 @@
   // best model and refit state
   logic [127:0] best;
   logic [11:0]  best_count;
+  logic         best_refined;
   logic [2:0]   iteration;
   logic         refit_count_known;
   logic [11:0]  refit_count;
@@ -299,6 +301,10 @@
   assign res_reason = (est_n < 12'd4) ? 2'd0 : (rule_stop ? 2'd1 : 2'd2);
   assign res_hyps   = (est_n < 12'd4) ? 16'd0 : stat_hypotheses[15:0];
 
+  // whether the best model's coefficients came from a refit solve (1) or
+  // from a minimal sample or the frame's start (0), as the result sends it
+  assign res_refined = best_refined;
+
   always_ff @(posedge clk) begin
     if (!rst_n || start_frame) begin
       rule_stop <= 1'b0;
@@ -600,6 +606,17 @@
     end
   end
 
+  // where the best model came from: written with it, behind the same gate
+  always_ff @(posedge best_gclk) begin
+    if (start_frame) begin
+      best_refined <= 1'b0;
+    end else if (take_best_refit) begin
+      best_refined <= 1'b1;
+    end else begin
+      best_refined <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       best_count <= 12'd0;
diff -ru a/rtl/ctrl/hge_core.sv b/rtl/ctrl/hge_core.sv
--- a/rtl/ctrl/hge_core.sv
+++ b/rtl/ctrl/hge_core.sv
@@ -161,6 +161,7 @@
   logic [11:0]  res_count;
   logic [1:0]   res_reason;
   logic [15:0]  res_hyps;
+  logic         res_refined;
   logic         frame_sent;
 
   hge_core_regs u_regs (
@@ -375,6 +376,7 @@
     .res_count            (res_count),
     .res_reason           (res_reason),
     .res_hyps             (res_hyps),
+    .res_refined          (res_refined),
     .stat_draws           (stat_draws),
     .stat_rejects         (stat_rejects),
     .stat_pretest_rejects (stat_pretest_rejects),
@@ -517,6 +519,7 @@
     .load_count    (res_count),
     .load_reason   (res_reason),
     .load_hyps     (res_hyps),
+    .load_refined  (res_refined),
     .free          (res_free),
     .busy          (res_busy),
     .frame_sent    (frame_sent),
diff -ru a/rtl/ctrl/hge_result.sv b/rtl/ctrl/hge_result.sv
--- a/rtl/ctrl/hge_result.sv
+++ b/rtl/ctrl/hge_result.sv
@@ -8,6 +8,7 @@
   input  logic [11:0]  load_count,
   input  logic [1:0]   load_reason,
   input  logic [15:0]  load_hyps,
+  input  logic         load_refined,
   output logic         free,
   output logic         busy,
   output logic         frame_sent,
@@ -23,6 +24,7 @@
   logic [11:0]  count;
   logic [1:0]   reason;
   logic [15:0]  hyps;
+  logic         refined;
   logic         buffer_gclk;
   logic         out_valid;
   logic         advance;
@@ -48,7 +50,8 @@
     coef  <= load_coef;
     count  <= load_count;
     reason <= load_reason;
-    hyps   <= load_hyps;
+    hyps    <= load_hyps;
+    refined <= load_refined;
   end
 
   // next beat, the Q2.13 code as an exact FP32 value
@@ -63,7 +66,7 @@
     end
     normal = magnitude << (4'd15 - top_bit);
     if (beat == 4'd8) begin
-      word = {hyps, 2'd0, reason, count};
+      word = {hyps, 1'b0, refined, reason, count};
     end else if (code == 16'd0) begin
       word = 32'd0;
     end else begin
diff -ru a/rtl/top/hge_regport.sv b/rtl/top/hge_regport.sv
--- a/rtl/top/hge_regport.sv
+++ b/rtl/top/hge_regport.sv
@@ -18,7 +18,7 @@
   input  logic [31:0] complete_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A484720;
+  localparam logic [31:0] ID_VALUE = 32'h5A484730;
 
   logic        clear_n;
   logic        req_in;
