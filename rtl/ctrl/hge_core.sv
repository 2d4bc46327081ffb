module hge_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic [63:0] match_tdata,
  input  logic        match_tvalid,
  input  logic        match_tlast,
  output logic        match_tready,

  output logic [31:0] result_tdata,
  output logic        result_tvalid,
  output logic        result_tlast,
  input  logic        result_tready,

  input  logic        req_valid,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata
);

  // configuration and status
  logic        cfg_enable;
  logic [15:0] cfg_inlier_thr;
  logic [31:0] cfg_pivot_min;
  logic [31:0] cfg_area_min;
  logic [15:0] cfg_max_draws;
  logic [15:0] cfg_stop_log;
  logic [31:0] cfg_seed;
  logic [8:0]  cfg_sched_len;

  logic        sched_req;
  logic        sched_we;
  logic [7:0]  sched_addr;
  logic [31:0] sched_wdata;
  logic        sched_done;
  logic [31:0] sched_rdata;

  logic [31:0] stat_draws;
  logic [31:0] stat_rejects;
  logic [31:0] stat_pretest_rejects;
  logic [31:0] stat_hypotheses;
  logic [31:0] stat_refits;
  logic [31:0] stat_score_cycles;
  logic [31:0] stat_score_tests;
  logic [31:0] stat_refit_cycles;
  logic [31:0] stat_solve_cycles;
  logic [31:0] stat_accept_cycles;

  // ingest and banks
  logic        load_enable;
  logic [7:0]  bank_we;
  logic [7:0]  bank_row;
  logic [63:0] bank_wdata;
  logic        frame_end;
  logic [11:0] frame_n;
  logic        overrun;
  logic        loading;

  logic [7:0]   sc_rd_en;
  logic [63:0]  sc_rd_row;
  logic [7:0]   ga_rd_req;
  logic [63:0]  ga_rd_row;
  logic [7:0]   ga_rd_grant;
  logic [511:0] rd_data;
  logic [7:0]   rd_valid_ga;

  // sampler, gather and solver
  logic         sp_rd_en;
  logic [7:0]   sp_rd_addr;
  logic [31:0]  sp_rd_data;
  logic         sp_rd_valid;
  logic         sampler_start;
  logic         draw_req;
  logic         draw_valid;
  logic [47:0]  draw_idx;

  logic         slot_we;
  logic [1:0]   slot_sel;
  logic [63:0]  slot_data;
  logic         slots_free;
  logic         sample_ready;
  logic         solver_idle;
  logic         attempt_start;
  logic         refit_start;
  logic         solver_abort;
  logic         done;
  logic         done_refit;
  logic         done_reject;
  logic         done_pretest;
  logic [127:0] done_coef;

  // estimation control
  logic         est_start;
  logic         estimating;
  logic         finishing;
  logic [11:0]  est_n;

  logic         bc_push;
  logic         bc_start_normal;
  logic         bc_start_restart;
  logic         bc_start_refit;
  logic         bc_retire;
  logic         bc_flush;
  logic         bc_refit_from_oldest;
  logic         bc_refit_from_solver;
  logic         hyp_load;
  logic [1:0]   bc_queued;
  logic [127:0] bc_oldest_coef;
  logic [127:0] bc_refit_coef;

  logic         seq_start;
  logic         seq_refit;
  logic         seq_terminate;
  logic         seq_ready;
  logic         seq_active;
  logic         seq_pass_end;
  logic         seq_pass_end_term;
  logic         sums_clear;
  logic [7:0]   seq_rd_en;
  logic [63:0]  seq_rd_row;
  logic [LANES-1:0] seq_valid;
  logic [LANES-1:0] seq_first;
  logic [LANES-1:0] seq_last;
  logic         seq_tag;
  logic         seq_lane_refit;
  logic [2:0]   seq_base;

  // lanes and tree
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0]       in_first;
  logic [LANES-1:0]       in_last;
  logic [LANES-1:0]       in_tag;
  logic [LANES-1:0]       in_refit;
  logic [LANES*64-1:0]    in_match;
  logic [LANES*128-1:0]   lane_hyp;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_inlier;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_tag;
  logic [LANES-1:0]       lane_refit;
  logic [LANES-1:0]       lane_prod_valid;
  logic [2*LANES-1:0]     lane_prod_phase;
  logic [LANES*6*36-1:0]  lane_prod;

  logic         count_valid;
  logic [11:0]  count;
  logic [23*48-1:0] sums;
  logic         sums_valid;

  // result
  logic         res_free;
  logic         res_busy;
  logic         res_load;
  logic [127:0] res_coef;
  logic [11:0]  res_count;
  logic         frame_sent;

  hge_core_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_we               (req_we),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .resp_valid           (resp_valid),
    .resp_rdata           (resp_rdata),
    .sched_req            (sched_req),
    .sched_we             (sched_we),
    .sched_addr           (sched_addr),
    .sched_wdata          (sched_wdata),
    .sched_done           (sched_done),
    .sched_rdata          (sched_rdata),
    .loading              (loading),
    .estimating           (estimating),
    .result_pending       (finishing | res_busy),
    .overrun              (overrun),
    .frame_sent           (frame_sent),
    .est_start            (est_start),
    .stat_draws           (stat_draws),
    .stat_rejects         (stat_rejects),
    .stat_pretest_rejects (stat_pretest_rejects),
    .stat_hypotheses      (stat_hypotheses),
    .stat_refits          (stat_refits),
    .stat_score_cycles    (stat_score_cycles),
    .stat_score_tests     (stat_score_tests),
    .stat_refit_cycles    (stat_refit_cycles),
    .stat_solve_cycles    (stat_solve_cycles),
    .stat_accept_cycles   (stat_accept_cycles),
    .cfg_enable           (cfg_enable),
    .cfg_inlier_thr       (cfg_inlier_thr),
    .cfg_pivot_min        (cfg_pivot_min),
    .cfg_area_min         (cfg_area_min),
    .cfg_max_draws        (cfg_max_draws),
    .cfg_stop_log         (cfg_stop_log),
    .cfg_seed             (cfg_seed),
    .cfg_sched_len        (cfg_sched_len)
  );

  hge_sched_mem u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reg_req     (sched_req),
    .reg_we      (sched_we),
    .reg_addr    (sched_addr),
    .reg_wdata   (sched_wdata),
    .reg_done    (sched_done),
    .reg_rdata   (sched_rdata),
    .sp_rd_en    (sp_rd_en),
    .sp_rd_addr  (sp_rd_addr),
    .sp_rd_data  (sp_rd_data),
    .sp_rd_valid (sp_rd_valid)
  );

  hge_ingest u_ingest (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .match_tdata  (match_tdata),
    .match_tvalid (match_tvalid),
    .match_tlast  (match_tlast),
    .match_tready (match_tready),
    .load_enable  (load_enable),
    .bank_we      (bank_we),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata),
    .frame_start  (),
    .frame_end    (frame_end),
    .frame_n      (frame_n),
    .overrun      (overrun),
    .loading      (loading)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    hge_match_bank #(
      .BANK (b)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .wr_en       (bank_we[b]),
      .wr_row      (bank_row),
      .wr_data     (bank_wdata),
      .sc_rd_en    (sc_rd_en[b]),
      .sc_rd_row   (sc_rd_row[8*b +: 8]),
      .ga_rd_req   (ga_rd_req[b]),
      .ga_rd_row   (ga_rd_row[8*b +: 8]),
      .ga_rd_grant (ga_rd_grant[b]),
      .rd_data     (rd_data[64*b +: 64]),
      .rd_valid_sc (),
      .rd_valid_ga (rd_valid_ga[b])
    );
  end

  hge_sampler u_sampler (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (sampler_start),
    .frame_n       (est_n),
    .cfg_seed      (cfg_seed),
    .cfg_sched_len (cfg_sched_len),
    .cfg_max_draws (cfg_max_draws),
    .draw_req      (draw_req),
    .draw_valid    (draw_valid),
    .draw_idx      (draw_idx),
    .exhausted     (),
    .draws         (),
    .sp_rd_en      (sp_rd_en),
    .sp_rd_addr    (sp_rd_addr),
    .sp_rd_data    (sp_rd_data),
    .sp_rd_valid   (sp_rd_valid)
  );

  hge_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .draw_valid    (draw_valid),
    .draw_idx      (draw_idx),
    .ga_rd_req     (ga_rd_req),
    .ga_rd_row     (ga_rd_row),
    .ga_rd_grant   (ga_rd_grant),
    .rd_data       (rd_data),
    .rd_valid_ga   (rd_valid_ga),
    .slot_we       (slot_we),
    .slot_sel      (slot_sel),
    .slot_data     (slot_data),
    .slots_free    (slots_free),
    .sample_ready  (sample_ready),
    .attempt_start (attempt_start)
  );

  hge_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_pivot_min (cfg_pivot_min),
    .cfg_area_min  (cfg_area_min),
    .slot_we       (slot_we),
    .slot_sel      (slot_sel),
    .slot_data     (slot_data),
    .slots_free    (slots_free),
    .idle          (solver_idle),
    .attempt_start (attempt_start),
    .refit_start   (refit_start),
    .refit_sums    (sums),
    .done          (done),
    .done_refit    (done_refit),
    .done_reject   (done_reject),
    .done_pretest  (done_pretest),
    .done_coef     (done_coef),
    .abort         (solver_abort)
  );

  hge_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_enable           (cfg_enable),
    .cfg_max_draws        (cfg_max_draws),
    .cfg_stop_log         (cfg_stop_log),
    .frame_end            (frame_end),
    .frame_n              (frame_n),
    .load_enable          (load_enable),
    .est_start            (est_start),
    .estimating           (estimating),
    .finishing            (finishing),
    .est_n                (est_n),
    .sampler_start        (sampler_start),
    .draw_req             (draw_req),
    .sample_ready         (sample_ready),
    .solver_idle          (solver_idle),
    .attempt_start        (attempt_start),
    .refit_start          (refit_start),
    .solver_abort         (solver_abort),
    .done                 (done),
    .done_refit           (done_refit),
    .done_reject          (done_reject),
    .done_pretest         (done_pretest),
    .bc_push              (bc_push),
    .bc_start_normal      (bc_start_normal),
    .bc_start_restart     (bc_start_restart),
    .bc_start_refit       (bc_start_refit),
    .bc_retire            (bc_retire),
    .bc_flush             (bc_flush),
    .bc_refit_from_oldest (bc_refit_from_oldest),
    .bc_refit_from_solver (bc_refit_from_solver),
    .bc_queued            (bc_queued),
    .bc_oldest_coef       (bc_oldest_coef),
    .bc_refit_coef        (bc_refit_coef),
    .seq_start            (seq_start),
    .seq_refit            (seq_refit),
    .seq_terminate        (seq_terminate),
    .seq_ready            (seq_ready),
    .seq_active           (seq_active),
    .seq_pass_end         (seq_pass_end),
    .seq_pass_end_term    (seq_pass_end_term),
    .count_valid          (count_valid),
    .count                (count),
    .sums_valid           (sums_valid),
    .res_free             (res_free),
    .res_load             (res_load),
    .res_coef             (res_coef),
    .res_count            (res_count),
    .stat_draws           (stat_draws),
    .stat_rejects         (stat_rejects),
    .stat_pretest_rejects (stat_pretest_rejects),
    .stat_hypotheses      (stat_hypotheses),
    .stat_refits          (stat_refits),
    .stat_score_cycles    (stat_score_cycles),
    .stat_score_tests     (stat_score_tests),
    .stat_refit_cycles    (stat_refit_cycles),
    .stat_solve_cycles    (stat_solve_cycles),
    .stat_accept_cycles   (stat_accept_cycles)
  );

  hge_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (bc_push),
    .solver_coef       (done_coef),
    .start_normal      (bc_start_normal),
    .start_restart     (bc_start_restart),
    .start_refit       (bc_start_refit),
    .retire            (bc_retire),
    .flush             (bc_flush),
    .refit_from_oldest (bc_refit_from_oldest),
    .refit_from_solver (bc_refit_from_solver),
    .hyp_load          (hyp_load),
    .queued            (bc_queued),
    .oldest_coef       (bc_oldest_coef),
    .refit_coef        (bc_refit_coef),
    .lane_hyp          (lane_hyp)
  );

  hge_score_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_n       (est_n),
    .pass_start    (seq_start),
    .pass_refit    (seq_refit),
    .terminate     (seq_terminate),
    .ready         (seq_ready),
    .active        (seq_active),
    .pass_end      (seq_pass_end),
    .pass_end_term (seq_pass_end_term),
    .sums_clear    (sums_clear),
    .rd_en         (seq_rd_en),
    .rd_row        (seq_rd_row),
    .lane_valid    (seq_valid),
    .lane_first    (seq_first),
    .lane_last     (seq_last),
    .lane_tag      (seq_tag),
    .lane_refit    (seq_lane_refit),
    .lane_base     (seq_base)
  );

  hge_lane_feed #(
    .LANES (LANES)
  ) u_feed (
    .clk        (clk),
    .rst_n      (rst_n),
    .seq_rd_en  (seq_rd_en),
    .seq_rd_row (seq_rd_row),
    .seq_valid  (seq_valid),
    .seq_first  (seq_first),
    .seq_last   (seq_last),
    .seq_tag    (seq_tag),
    .seq_refit  (seq_lane_refit),
    .seq_base   (seq_base),
    .sc_rd_en   (sc_rd_en),
    .sc_rd_row  (sc_rd_row),
    .rd_data    (rd_data),
    .hyp_load   (hyp_load),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_tag     (in_tag),
    .in_refit   (in_refit),
    .in_match   (in_match)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hge_lane #(
      .LANE (l)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (in_valid[l]),
      .in_refit   (in_refit[l]),
      .in_first   (in_first[l]),
      .in_last    (in_last[l]),
      .in_tag     (in_tag[l]),
      .in_match   (in_match[64*l +: 64]),
      .in_hyp     (lane_hyp[128*l +: 128]),
      .inlier_thr (cfg_inlier_thr),
      .out_valid  (lane_valid[l]),
      .out_inlier (lane_inlier[l]),
      .out_last   (lane_last[l]),
      .out_tag    (lane_tag[l]),
      .out_refit  (lane_refit[l]),
      .prod_valid (lane_prod_valid[l]),
      .prod_phase (lane_prod_phase[2*l +: 2]),
      .prod       (lane_prod[6*36*l +: 6*36])
    );
  end

  hge_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_inlier     (lane_inlier),
    .lane_last       (lane_last),
    .lane_tag        (lane_tag),
    .lane_refit      (lane_refit),
    .lane_prod_valid (lane_prod_valid),
    .lane_prod_phase (lane_prod_phase),
    .lane_prod       (lane_prod),
    .sums_clear      (sums_clear),
    .count_valid     (count_valid),
    .count           (count),
    .count_refit     (),
    .count_tag       (),
    .sums            (sums),
    .sums_valid      (sums_valid)
  );

  hge_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .load          (res_load),
    .load_coef     (res_coef),
    .load_count    (res_count),
    .free          (res_free),
    .busy          (res_busy),
    .frame_sent    (frame_sent),
    .result_tdata  (result_tdata),
    .result_tvalid (result_tvalid),
    .result_tlast  (result_tlast),
    .result_tready (result_tready)
  );

endmodule
