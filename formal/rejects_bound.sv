module rejects_bound (
  input  logic clk,
  input  logic rst_n
);

  localparam logic [2:0] E_RUN    = 3'd2;
  localparam logic [2:0] E_DRAIN  = 3'd3;
  localparam logic [2:0] E_FINISH = 3'd4;

  logic [2:0]  cycles = 3'd0;
  logic        started;

  logic        cfg_enable;
  logic [15:0] cfg_max_draws;
  logic [15:0] cfg_stop_log;
  logic        est_start;
  logic        estimating;
  logic        finishing;
  logic [31:0] stat_draws;
  logic [31:0] stat_rejects;
  logic [31:0] mutant_rejects;

  // the shortest reset that the interface allows: five rising edges
  always_ff @(posedge clk) begin
    if (!started) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign started = cycles == 3'd5;

  // inputs left open are free in every step
  hge_core_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .estimating    (estimating),
    .est_start     (est_start),
    .stat_draws    (stat_draws),
    .stat_rejects  (stat_rejects),
    .cfg_enable    (cfg_enable),
    .cfg_max_draws (cfg_max_draws),
    .cfg_stop_log  (cfg_stop_log)
  );

  hge_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_enable    (cfg_enable),
    .cfg_max_draws (cfg_max_draws),
    .cfg_stop_log  (cfg_stop_log),
    .est_start     (est_start),
    .estimating    (estimating),
    .finishing     (finishing),
    .stat_draws    (stat_draws),
    .stat_rejects  (stat_rejects)
  );

  // the mutated counter beside the original, on the same inputs
  hge_stat_counter_mutant u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .clear   (u_control.u_stat_rejects.clear),
    .add     (u_control.u_stat_rejects.add),
    .amount  (u_control.u_stat_rejects.amount),
    .value   (mutant_rejects)
  );

  logic [2:0]  est_state;
  logic [15:0] draws;
  logic [32:0] draws_used;

  assign est_state  = u_control.est_state;
  assign draws      = u_control.draws;
  assign draws_used = {1'b0, stat_rejects} + 33'(u_control.outstanding) + 33'(u_control.attempt_busy);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (draws <= cfg_max_draws);
      assert (draws_used <= 33'(draws));
      assert (u_control.attempt_busy == 1'b0 || est_state == E_RUN || est_state == E_DRAIN);
      assert (stat_rejects[31:16] == 16'd0);
      assert (mutant_rejects == stat_rejects);
    end
  end

  // the proof is not vacuous
  always_comb begin
    if (started) begin
      cover (stat_rejects == 32'd2 && draws == 16'd3);
      cover (1'b1);
      cover (est_state == E_RUN);
      cover (draws == 16'd1);
      cover (u_control.attempt_busy);
      cover (stat_rejects == 32'd1);
      cover (draws == cfg_max_draws && cfg_max_draws == 16'd2 && est_state == E_FINISH);
    end
  end

endmodule
