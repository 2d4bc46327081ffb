module idle_flags (
  input  logic clk,
  input  logic rst_n
);

  localparam logic [2:0] E_DRAIN = 3'd3;

  logic [2:0] cycles = 3'd0;
  logic       started;

  logic       solver_idle;
  logic       mutant_idle;
  logic       attempt_start;
  logic       refit_start;
  logic       solver_abort;
  logic       done;
  logic       done_refit;
  logic       done_reject;
  logic       done_pretest;

  // the shortest reset that the interface allows: five rising edges
  always_ff @(posedge clk) begin
    if (!started) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign started = cycles == 3'd5;

  // inputs left open are free in every step
  hge_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .idle          (solver_idle),
    .attempt_start (attempt_start),
    .refit_start   (refit_start),
    .done          (done),
    .done_refit    (done_refit),
    .done_reject   (done_reject),
    .done_pretest  (done_pretest),
    .abort         (solver_abort)
  );

  hge_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .solver_idle   (solver_idle),
    .attempt_start (attempt_start),
    .refit_start   (refit_start),
    .solver_abort  (solver_abort),
    .done          (done),
    .done_refit    (done_refit),
    .done_reject   (done_reject),
    .done_pretest  (done_pretest)
  );

  // the mutated solver beside the original, on the same inputs
  hge_solver_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .attempt_start (attempt_start),
    .refit_start   (refit_start),
    .abort         (solver_abort),
    .idle          (mutant_idle)
  );

  logic covered;

`ifdef WITHOUT_ABORT_WAIT
  assign covered = u_control.attempt_busy | u_control.refit_busy;
`else
  assign covered = u_control.attempt_busy | u_control.refit_busy | (u_control.abort_wait != 2'd0);
`endif

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The control reads solver_idle only in solver_free and finish_drain, each an
  // AND with ~attempt_busy, ~refit_busy and abort_wait == 0.
  always_comb begin
    if (started) begin
      assert (u_solver.busy == 1'b0 || covered);
      assert (mutant_idle == solver_idle || covered);
    end
  end

  always_comb begin
    if (started) begin
      cover (u_solver.busy && u_control.attempt_busy);
      cover (u_solver.busy && u_control.refit_busy);
      cover (u_solver.busy && u_control.abort_wait != 2'd0);
      cover (done && u_control.attempt_busy);
      cover (u_control.est_state == E_DRAIN && u_control.finish_drain);
    end
  end

endmodule
