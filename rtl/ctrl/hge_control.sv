module hge_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_enable,
  input  logic [15:0]  cfg_max_draws,
  input  logic [15:0]  cfg_stop_log,
  input  logic         frame_end,
  input  logic [11:0]  frame_n,
  output logic         load_enable,
  output logic         est_start,
  output logic         estimating,
  output logic         finishing,
  output logic [11:0]  est_n,

  output logic         sampler_start,
  output logic         draw_req,
  input  logic         sample_ready,

  input  logic         solver_idle,
  output logic         attempt_start,
  output logic         refit_start,
  output logic         solver_abort,
  input  logic         done,
  input  logic         done_refit,
  input  logic         done_reject,
  input  logic         done_pretest,

  output logic         bc_push,
  output logic         bc_start_normal,
  output logic         bc_start_restart,
  output logic         bc_start_refit,
  output logic         bc_retire,
  output logic         bc_flush,
  output logic         bc_refit_from_oldest,
  output logic         bc_refit_from_solver,
  input  logic [1:0]   bc_queued,
  input  logic [127:0] bc_oldest_coef,
  input  logic [127:0] bc_refit_coef,

  output logic         seq_start,
  output logic         seq_refit,
  output logic         seq_terminate,
  input  logic         seq_ready,
  input  logic         seq_active,
  input  logic         seq_pass_end,
  input  logic         seq_pass_end_term,

  input  logic         count_valid,
  input  logic [11:0]  count,
  input  logic         sums_valid,

  input  logic         res_free,
  output logic         res_load,
  output logic [127:0] res_coef,
  output logic [11:0]  res_count,

  output logic [31:0]  stat_draws,
  output logic [31:0]  stat_rejects,
  output logic [31:0]  stat_pretest_rejects,
  output logic [31:0]  stat_hypotheses,
  output logic [31:0]  stat_refits,
  output logic [31:0]  stat_score_cycles,
  output logic [31:0]  stat_score_tests,
  output logic [31:0]  stat_refit_cycles,
  output logic [31:0]  stat_solve_cycles,
  output logic [31:0]  stat_accept_cycles
);

  localparam logic [127:0] IDENTITY = 128'h0000_0000_0000_2000_0000_0000_0000_2000;
  localparam int REFIT_ITERATIONS = 4;

  typedef enum logic [2:0] {
    E_IDLE,
    E_SETUP,
    E_RUN,
    E_DRAIN,
    E_FINISH
  } est_t;

  typedef enum logic [2:0] {
    P_WAIT,
    P_REFIT_PASS,
    P_REFIT_WAIT,
    P_REFIT_SOLVE,
    P_REFIT_BUSY,
    P_STOP
  } proc_t;

  typedef enum logic [2:0] {
    M_IDLE,
    M_N2,
    M_N4,
    M_RHS,
    M_C2,
    M_C4,
    M_LHS
  } mul_t;

  localparam logic [1:0] K_NORMAL = 2'd0;
  localparam logic [1:0] K_REFIT  = 2'd1;
  localparam logic [1:0] K_JUNK   = 2'd2;

  est_t        est_state;
  est_t        est_next;
  proc_t       proc_state;
  proc_t       proc_next;
  mul_t        mul_state;

  // draws and solver
  logic [15:0] draws;
  logic [1:0]  reserved;
  logic [1:0]  outstanding;
  logic        attempt_busy;
  logic        refit_busy;
  logic [1:0]  abort_wait;
  logic [15:0] attempt_cycles;

  // hypotheses awaiting their count comparison, oldest first
  logic [1:0]  pending_n;
  logic [1:0]  pending_known;
  logic [1:0]  pending_frozen;
  logic [11:0] pending_count [2];

  // passes in the lanes and tree, in issue order
  logic [1:0]  pass_kind [4];
  logic [2:0]  pass_wr;
  logic [2:0]  pass_rd;
  logic        pass_empty;

  // best model and refit state
  logic [127:0] best;
  logic [11:0]  best_count;
  logic [2:0]   iteration;
  logic         refit_count_known;
  logic [11:0]  refit_count;
  logic         sums_known;
  logic         freeze_pending;
  logic         refit_mode;
  logic         score_run;
  logic [31:0]  score_running;
  logic         best_gclk;

  // stopping rule
  logic [63:0]  mul_a;
  logic [23:0]  mul_b;
  logic [63:0]  mul_acc;
  logic         mul_busy;
  logic         mul_load;
  logic [63:0]  mul_load_a;
  logic [23:0]  mul_load_b;
  logic         mul_done;
  logic [63:0]  rhs;
  logic         rhs_ready;
  logic [47:0]  c4;
  logic [11:0]  c4_of;
  logic         c4_valid;
  logic         check_done;
  logic         check_stop;
  logic         mul_gclk;
  logic         rhs_gclk;
  logic         c4_gclk;

  logic         start_frame;
  logic         compare;
  logic         new_best;
  logic         refit_better;
  logic         solver_free;
  logic         do_draw;
  logic         do_attempt;
  logic         do_refit;
  logic         do_normal;
  logic         do_restart;
  logic         do_refit_pass;
  logic         start_any;
  logic         accepted;
  logic         rejected;
  logic         refit_done;
  logic         finish_run;
  logic         finish_drain;
  logic         stop_now;
  logic         retire_now;
  logic         take_best_oldest;
  logic         take_best_refit;
  logic         score_count_now;
  logic         refit_count_now;
  logic [1:0]   popped_kind;

  assign start_frame = (est_state == E_IDLE) & frame_end;
  assign est_start   = start_frame;
  assign estimating  = est_state != E_IDLE;
  assign finishing   = est_state == E_FINISH;
  assign pass_empty  = pass_wr == pass_rd;
  assign popped_kind = pass_kind[pass_rd[1:0]];

  // count comparison of the oldest pending hypothesis
  assign compare      = (est_state == E_RUN) & (proc_state == P_WAIT) & (pending_n != 2'd0)
                      & pending_known[0] & ~pending_frozen[0];
  assign new_best     = compare & (pending_count[0] > best_count);
  assign refit_better = refit_count > best_count;

  // solver arbitration, a pending refit first
  assign solver_free = solver_idle & ~attempt_busy & ~refit_busy & (abort_wait == 2'd0);
  assign do_refit    = (est_state == E_RUN) & (proc_state == P_REFIT_SOLVE) & solver_free;
  assign do_attempt  = ((est_state == E_RUN) | (est_state == E_DRAIN)) & (proc_state != P_REFIT_SOLVE)
                     & solver_free & sample_ready & (outstanding != 2'd0);
  assign accepted    = done & ~done_refit & ~done_reject & attempt_busy;
  assign rejected    = done & ~done_refit & done_reject & attempt_busy;
  assign refit_done  = done & done_refit & refit_busy;

  // a draw needs a free queue slot
  assign do_draw = (est_state == E_RUN) & (reserved != 2'd2) & (draws != cfg_max_draws);

  // pass starts: a frozen hypothesis first, a new one only while at most one
  // earlier hypothesis awaits its comparison
  assign do_restart = (est_state == E_RUN) & (proc_state == P_WAIT) & (pending_n != 2'd0)
                    & pending_frozen[0] & ~freeze_pending & seq_ready;
  assign do_normal  = (est_state == E_RUN) & ~freeze_pending & seq_ready
                    & (((proc_state == P_WAIT) & ~compare) | ((proc_state == P_STOP) & ~check_done))
                    & (pending_frozen == 2'd0) & (pending_n != 2'd2) & (bc_queued != 2'd0);
  // the refit pass's sums_clear also clears the tree's tallies, so it waits
  // until every earlier pass has returned its count
  assign do_refit_pass = (est_state == E_RUN) & (proc_state == P_REFIT_PASS) & ~freeze_pending & seq_ready
                       & pass_empty;
  assign start_any     = do_normal | do_restart | do_refit_pass;

  assign seq_start = start_any;
  assign seq_refit = do_refit_pass;

  assign bc_start_normal  = do_normal;
  assign bc_start_restart = do_restart;
  assign bc_start_refit   = do_refit_pass;
  assign bc_push          = accepted & (est_state == E_RUN);
  assign bc_refit_from_oldest = new_best;
  assign bc_refit_from_solver = refit_done & ~done_reject & (proc_state == P_REFIT_BUSY);

  // stopping rule result
  assign stop_now   = (proc_state == P_STOP) & ((best_count != 12'd0) ? (check_done & check_stop) : 1'b0);
  assign retire_now = (proc_state == P_STOP) & ((best_count == 12'd0) | (check_done & ~check_stop));
  assign bc_retire  = retire_now;
  assign bc_flush   = stop_now;

  assign take_best_oldest = new_best;
  assign take_best_refit  = (proc_state == P_REFIT_WAIT) & refit_count_known & sums_known
                          & (iteration != 3'd0) & refit_better;

  // estimation state
  assign finish_run = (est_state == E_RUN) & (draws == cfg_max_draws) & (reserved == 2'd0)
                    & (outstanding == 2'd0) & (pending_n == 2'd0) & (proc_state == P_WAIT)
                    & ~seq_active & pass_empty & ~attempt_busy & ~refit_busy;
  assign finish_drain = (est_state == E_DRAIN) & (outstanding == 2'd0) & ~attempt_busy & ~refit_busy
                      & (abort_wait == 2'd0) & solver_idle & pass_empty & ~seq_active & ~seq_terminate;

  always_comb begin
    est_next = est_state;
    case (est_state)
      E_IDLE: begin
        if (frame_end) begin
          est_next = (frame_n < 12'd4) ? E_FINISH : E_SETUP;
        end
      end
      E_SETUP: begin
        est_next = E_RUN;
      end
      E_RUN: begin
        if (stop_now) begin
          est_next = E_DRAIN;
        end else if (finish_run) begin
          est_next = E_FINISH;
        end
      end
      E_DRAIN: begin
        if (finish_drain) begin
          est_next = E_FINISH;
        end
      end
      E_FINISH: begin
        if (res_free) begin
          est_next = E_IDLE;
        end
      end
      default: begin
        est_next = E_IDLE;
      end
    endcase
  end

  assign res_load  = (est_state == E_FINISH) & res_free;
  assign res_coef  = best;
  assign res_count = best_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_state     <= E_IDLE;
      est_n         <= 12'd0;
      load_enable   <= 1'b0;
      sampler_start <= 1'b0;
    end else begin
      est_state     <= est_next;
      load_enable   <= cfg_enable & (est_next == E_IDLE);
      sampler_start <= start_frame & (frame_n >= 12'd4);
      if (start_frame) begin
        est_n <= frame_n;
      end
    end
  end

  // processing of the oldest hypothesis
  always_comb begin
    proc_next = proc_state;
    case (proc_state)
      P_WAIT: begin
        if (new_best) begin
          proc_next = P_REFIT_PASS;
        end else if (compare) begin
          proc_next = P_STOP;
        end
      end
      P_REFIT_PASS: begin
        if (do_refit_pass) begin
          proc_next = P_REFIT_WAIT;
        end
      end
      P_REFIT_WAIT: begin
        if (refit_count_known && sums_known) begin
          if (iteration == 3'd0) begin
            proc_next = P_REFIT_SOLVE;
          end else if (refit_better && iteration != 3'(REFIT_ITERATIONS)) begin
            proc_next = P_REFIT_SOLVE;
          end else begin
            proc_next = P_STOP;
          end
        end
      end
      P_REFIT_SOLVE: begin
        if (do_refit) begin
          proc_next = P_REFIT_BUSY;
        end
      end
      P_REFIT_BUSY: begin
        if (refit_done) begin
          proc_next = done_reject ? P_STOP : P_REFIT_PASS;
        end
      end
      P_STOP: begin
        if (stop_now || retire_now) begin
          proc_next = P_WAIT;
        end
      end
      default: begin
        proc_next = P_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proc_state        <= P_WAIT;
      iteration         <= 3'd0;
      refit_count_known <= 1'b0;
      refit_count       <= 12'd0;
      sums_known        <= 1'b0;
      freeze_pending    <= 1'b0;
      seq_terminate     <= 1'b0;
    end else begin
      proc_state <= (est_state == E_RUN) ? proc_next : P_WAIT;

      if (new_best) begin
        iteration <= 3'd0;
      end else if (bc_refit_from_solver) begin
        iteration <= iteration + 3'd1;
      end

      // the pass in the lanes is frozen on a new best, unless it ends anyway
      seq_terminate <= (new_best & seq_active & ~seq_pass_end)
                     | ((est_state == E_DRAIN) & seq_active & ~seq_pass_end);
      if (new_best && seq_active && !seq_pass_end) begin
        freeze_pending <= 1'b1;
      end else if (seq_pass_end || est_state != E_RUN) begin
        freeze_pending <= 1'b0;
      end

      if (do_refit_pass) begin
        refit_count_known <= 1'b0;
        sums_known        <= 1'b0;
      end else begin
        if (count_valid && !pass_empty && popped_kind == K_REFIT) begin
          refit_count_known <= 1'b1;
          refit_count       <= count;
        end
        if (sums_valid) begin
          sums_known <= 1'b1;
        end
      end
    end
  end

  // pass kinds in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_wr <= 3'd0;
      pass_rd <= 3'd0;
    end else begin
      if (start_any) begin
        pass_kind[pass_wr[1:0]] <= do_refit_pass ? K_REFIT : K_NORMAL;
        pass_wr <= pass_wr + 3'd1;
      end
      if (seq_pass_end && seq_pass_end_term) begin
        pass_kind[2'(pass_wr - 3'd1)] <= K_JUNK;
      end
      if (count_valid && !pass_empty) begin
        pass_rd <= pass_rd + 3'd1;
      end
    end
  end

  // pending hypotheses, shifted on retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_n      <= 2'd0;
      pending_known  <= 2'd0;
      pending_frozen <= 2'd0;
    end else if (stop_now || est_state != E_RUN) begin
      pending_n      <= 2'd0;
      pending_known  <= 2'd0;
      pending_frozen <= 2'd0;
    end else begin
      logic [1:0]  n;
      logic [1:0]  known;
      logic [1:0]  frozen;
      logic [11:0] counts [2];
      n         = pending_n;
      known     = pending_known;
      frozen    = pending_frozen;
      counts[0] = pending_count[0];
      counts[1] = pending_count[1];
      if (retire_now) begin
        n         = n - 2'd1;
        known     = {1'b0, known[1]};
        frozen    = {1'b0, frozen[1]};
        counts[0] = counts[1];
      end
      if (count_valid && !pass_empty && popped_kind == K_NORMAL) begin
        if (!known[0] && !frozen[0]) begin
          known[0]  = 1'b1;
          counts[0] = count;
        end else begin
          known[1]  = 1'b1;
          counts[1] = count;
        end
      end
      if (seq_pass_end && seq_pass_end_term && freeze_pending) begin
        if (n == 2'd2) begin
          frozen[1] = 1'b1;
        end else if (n == 2'd1) begin
          frozen[0] = 1'b1;
        end
      end
      if (do_restart) begin
        frozen[0] = 1'b0;
      end
      if (do_normal) begin
        if (n == 2'd0) begin
          known[0]  = 1'b0;
          frozen[0] = 1'b0;
        end else begin
          known[1]  = 1'b0;
          frozen[1] = 1'b0;
        end
        n = n + 2'd1;
      end
      pending_n        <= n;
      pending_known    <= known;
      pending_frozen   <= frozen;
      pending_count[0] <= counts[0];
      pending_count[1] <= counts[1];
    end
  end

  // draws, queue slots and the solver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved       <= 2'd0;
      outstanding    <= 2'd0;
      attempt_busy   <= 1'b0;
      refit_busy     <= 1'b0;
      abort_wait     <= 2'd0;
      draw_req       <= 1'b0;
      attempt_start  <= 1'b0;
      refit_start    <= 1'b0;
      solver_abort   <= 1'b0;
    end else begin
      draw_req      <= do_draw;
      attempt_start <= do_attempt;
      refit_start   <= do_refit;
      solver_abort  <= (est_state == E_DRAIN) & attempt_busy;

      if (start_frame || stop_now) begin
        reserved <= 2'd0;
      end else begin
        reserved <= reserved + {1'b0, do_draw} - {1'b0, (rejected & (est_state == E_RUN)) | do_normal};
      end

      if (start_frame) begin
        outstanding <= 2'd0;
      end else begin
        outstanding <= outstanding + {1'b0, do_draw} - {1'b0, do_attempt};
      end

      // an attempt met by the drain is aborted at once
      if (do_attempt) begin
        attempt_busy <= 1'b1;
      end else if (accepted || rejected || (est_state == E_DRAIN)) begin
        attempt_busy <= 1'b0;
      end
      if (do_refit) begin
        refit_busy <= 1'b1;
      end else if (refit_done) begin
        refit_busy <= 1'b0;
      end

      // the solver's idle flag lags the abort by up to two cycles
      if ((est_state == E_DRAIN) && attempt_busy) begin
        abort_wait <= 2'd3;
      end else if (abort_wait != 2'd0) begin
        abort_wait <= abort_wait - 2'd1;
      end
    end
  end

  // draws made in this estimation
  logic draws_gclk;

  hge_clock_gate u_cg_draws (
    .clk     (clk),
    .en      (start_frame | do_draw | ~rst_n),
    .test_en (scan_en),
    .gclk    (draws_gclk)
  );

  always_ff @(posedge draws_gclk) begin
    if (!rst_n || start_frame) begin
      draws <= 16'd0;
    end else begin
      draws <= draws + 16'd1;
    end
  end

  // length of the running attempt
  logic attempt_gclk;

  hge_clock_gate u_cg_attempt (
    .clk     (clk),
    .en      (do_attempt | attempt_busy | ~rst_n),
    .test_en (scan_en),
    .gclk    (attempt_gclk)
  );

  always_ff @(posedge attempt_gclk) begin
    if (!rst_n || do_attempt) begin
      attempt_cycles <= 16'd1;
    end else begin
      attempt_cycles <= attempt_cycles + 16'd1;
    end
  end

  // best model
  hge_clock_gate u_cg_best (
    .clk     (clk),
    .en      (start_frame | take_best_oldest | take_best_refit | ~rst_n),
    .test_en (scan_en),
    .gclk    (best_gclk)
  );

  always_ff @(posedge best_gclk) begin
    if (start_frame) begin
      best <= IDENTITY;
    end else if (take_best_refit) begin
      best <= bc_refit_coef;
    end else begin
      best <= bc_oldest_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_count <= 12'd0;
    end else if (start_frame) begin
      best_count <= 12'd0;
    end else if (take_best_refit) begin
      best_count <= refit_count;
    end else if (take_best_oldest) begin
      best_count <= pending_count[0];
    end
  end

  // serial multiplier for the stopping rule, one multiplier bit a cycle
  assign mul_done = mul_busy & (mul_b == 24'd0);

  always_comb begin
    mul_load   = 1'b0;
    mul_load_a = mul_acc;
    mul_load_b = mul_acc[23:0];
    case (mul_state)
      M_IDLE: begin
        if (est_state == E_SETUP) begin
          mul_load   = 1'b1;
          mul_load_a = {52'd0, est_n};
          mul_load_b = {12'd0, est_n};
        end else if (proc_state == P_STOP && best_count != 12'd0 && rhs_ready && est_state == E_RUN) begin
          mul_load = 1'b1;
          if (c4_valid && c4_of == best_count) begin
            mul_load_a = {16'd0, c4};
            mul_load_b = {8'd0, stat_hypotheses[15:0]};
          end else begin
            mul_load_a = {52'd0, best_count};
            mul_load_b = {12'd0, best_count};
          end
        end
      end
      M_N2, M_C2: begin
        mul_load = mul_done;
      end
      M_N4: begin
        mul_load   = mul_done;
        mul_load_b = {8'd0, cfg_stop_log};
      end
      M_C4: begin
        mul_load   = mul_done;
        mul_load_b = {8'd0, stat_hypotheses[15:0]};
      end
      default: begin
        mul_load = 1'b0;
      end
    endcase
  end

  assign check_done = (mul_state == M_LHS) & mul_done;
  assign check_stop = {mul_acc, 8'd0} >= {8'd0, rhs};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_state <= M_IDLE;
      mul_busy  <= 1'b0;
      rhs_ready <= 1'b0;
      c4_valid  <= 1'b0;
      c4_of     <= 12'd0;
    end else if (start_frame) begin
      mul_state <= M_IDLE;
      mul_busy  <= 1'b0;
      rhs_ready <= 1'b0;
      c4_valid  <= 1'b0;
    end else begin
      if (mul_load) begin
        mul_busy <= 1'b1;
      end else if (mul_done) begin
        mul_busy <= 1'b0;
      end
      if (mul_state == M_RHS && mul_done) begin
        rhs_ready <= 1'b1;
      end
      if (mul_state == M_C4 && mul_done) begin
        c4_valid <= 1'b1;
        c4_of    <= best_count;
      end
      case (mul_state)
        M_IDLE: begin
          if (mul_load) begin
            if (est_state == E_SETUP) begin
              mul_state <= M_N2;
            end else if (c4_valid && c4_of == best_count) begin
              mul_state <= M_LHS;
            end else begin
              mul_state <= M_C2;
            end
          end
        end
        M_N2: if (mul_done) mul_state <= M_N4;
        M_N4: if (mul_done) mul_state <= M_RHS;
        M_RHS: if (mul_done) mul_state <= M_IDLE;
        M_C2: if (mul_done) mul_state <= M_C4;
        M_C4: if (mul_done) mul_state <= M_LHS;
        M_LHS: if (mul_done) mul_state <= M_IDLE;
        default: mul_state <= M_IDLE;
      endcase
    end
  end

  hge_clock_gate u_cg_mul (
    .clk     (clk),
    .en      (mul_busy | mul_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (mul_gclk)
  );

  always_ff @(posedge mul_gclk) begin
    if (mul_load) begin
      mul_a   <= mul_load_a;
      mul_b   <= mul_load_b;
      mul_acc <= 64'd0;
    end else if (!mul_done) begin
      if (mul_b[0]) begin
        mul_acc <= mul_acc + mul_a;
      end
      mul_a <= mul_a << 1;
      mul_b <= mul_b >> 1;
    end
  end

  hge_clock_gate u_cg_rhs (
    .clk     (clk),
    .en      (((mul_state == M_RHS) & mul_done) | ~rst_n),
    .test_en (scan_en),
    .gclk    (rhs_gclk)
  );

  always_ff @(posedge rhs_gclk) begin
    rhs <= mul_acc;
  end

  hge_clock_gate u_cg_c4 (
    .clk     (clk),
    .en      (((mul_state == M_C4) & mul_done) | ~rst_n),
    .test_en (scan_en),
    .gclk    (c4_gclk)
  );

  always_ff @(posedge c4_gclk) begin
    c4 <= mul_acc[47:0];
  end

  // refit and scoring cycles
  assign refit_count_now = refit_mode & ~(do_normal | do_restart);
  assign score_count_now = score_run & ~refit_count_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refit_mode    <= 1'b0;
      score_run     <= 1'b0;
    end else begin
      if (start_frame || stop_now || est_state != E_RUN) begin
        refit_mode <= 1'b0;
      end else if (new_best) begin
        refit_mode <= 1'b1;
      end else if (do_normal || do_restart) begin
        refit_mode <= 1'b0;
      end
      if (start_frame) begin
        score_run <= 1'b0;
      end else if (do_normal) begin
        score_run <= 1'b1;
      end
    end
  end

  logic score_gclk;

  hge_clock_gate u_cg_score (
    .clk     (clk),
    .en      (start_frame | (score_count_now & (est_state == E_RUN)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (score_gclk)
  );

  always_ff @(posedge score_gclk) begin
    if (!rst_n || start_frame) begin
      score_running <= 32'd0;
    end else begin
      score_running <= score_running + 32'd1;
    end
  end

  // statistics
  logic score_snap_gclk;

  hge_clock_gate u_cg_score_snap (
    .clk     (clk),
    .en      (start_frame | compare | ~rst_n),
    .test_en (scan_en),
    .gclk    (score_snap_gclk)
  );

  always_ff @(posedge score_snap_gclk) begin
    if (!rst_n || start_frame) begin
      stat_score_cycles <= 32'd0;
    end else begin
      stat_score_cycles <= score_running + 32'd1;
    end
  end

  assign stat_draws = {16'd0, draws};

  hge_stat_counter u_stat_rejects (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(rejected & (est_state == E_RUN)), .amount(32'd1), .value(stat_rejects)
  );

  hge_stat_counter u_stat_pretest (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(rejected & done_pretest & (est_state == E_RUN)), .amount(32'd1), .value(stat_pretest_rejects)
  );

  hge_stat_counter u_stat_hypotheses (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(compare), .amount(32'd1), .value(stat_hypotheses)
  );

  hge_stat_counter u_stat_refits (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(do_refit), .amount(32'd1), .value(stat_refits)
  );

  hge_stat_counter u_stat_score_tests (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(compare), .amount({20'd0, est_n}), .value(stat_score_tests)
  );

  hge_stat_counter u_stat_refit_cycles (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(refit_count_now & (est_state == E_RUN)), .amount(32'd1), .value(stat_refit_cycles)
  );

  hge_stat_counter u_stat_solve_cycles (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(attempt_busy), .amount(32'd1), .value(stat_solve_cycles)
  );

  hge_stat_counter u_stat_accept_cycles (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(start_frame),
    .add(accepted & (est_state == E_RUN)), .amount({16'd0, attempt_cycles}), .value(stat_accept_cycles)
  );

endmodule
