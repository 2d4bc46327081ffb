module tb_solver;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CASES = 20000;
  localparam int WORDS = 27;
  localparam int ATTEMPT_BUDGET = 450;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [31:0]      cfg_pivot_min = '0;
  logic [31:0]      cfg_area_min = '0;
  logic             slot_we = 1'b0;
  logic [1:0]       slot_sel = '0;
  logic [63:0]      slot_data = '0;
  logic             slots_free;
  logic             idle;
  logic             attempt_start = 1'b0;
  logic             refit_start = 1'b0;
  logic [23*48-1:0] refit_sums = '0;
  logic             done;
  logic             done_refit;
  logic             done_reject;
  logic             done_pretest;
  logic [127:0]     done_coef;
  logic             abort = 1'b0;

  logic [63:0] words [MAX_CASES * WORDS + 1];
  int          count;
  int          errors = 0;
  string       path;

  int          accepted = 0;
  int          pretest_rejects = 0;
  int          late_rejects = 0;
  int          refits = 0;
  int          accept_cycles_max = 0;
  longint      accept_cycles_sum = 0;
  int          pretest_cycles_max = 0;
  int          late_cycles_min = 1000000;
  int          late_cycles_max = 0;
  int          refit_cycles_max = 0;
  longint      refit_cycles_sum = 0;
  int          refit_failures = 0;
  int          refit_fail_cycles_max = 0;

  always #0.5 clk = ~clk;

  hge_solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_pivot_min (cfg_pivot_min),
    .cfg_area_min  (cfg_area_min),
    .slot_we       (slot_we),
    .slot_sel      (slot_sel),
    .slot_data     (slot_data),
    .slots_free    (slots_free),
    .idle          (idle),
    .attempt_start (attempt_start),
    .refit_start   (refit_start),
    .refit_sums    (refit_sums),
    .done          (done),
    .done_refit    (done_refit),
    .done_reject   (done_reject),
    .done_pretest  (done_pretest),
    .done_coef     (done_coef),
    .abort         (abort)
  );

  task automatic load_slots(input int base);
    for (int s = 0; s < 4; s++) begin
      while (!slots_free) begin
        @(negedge clk);
      end
      slot_we = 1'b1;
      slot_sel = 2'(s);
      slot_data = words[base + 2 + s];
      @(negedge clk);
      slot_we = 1'b0;
    end
  endtask

  task automatic wait_idle();
    while (!idle) begin
      @(negedge clk);
    end
  endtask

  // runs one case and returns the cycles from the start pulse to done
  task automatic run_case(input int number, input bit corrupt);
    int     base;
    bit     refit;
    int     status;
    int     cycles;
    logic [127:0] expected;

    base = 1 + number * WORDS;
    refit = words[base][56];
    status = int'(words[base][55:48]);
    expected = {words[base + 26], words[base + 25]};
    if (corrupt) begin
      expected[0] = ~expected[0];
      status = 0;
    end
    @(negedge clk);
    cfg_pivot_min = words[base][31:0];
    cfg_area_min = words[base + 1][31:0];
    wait_idle();
    if (refit) begin
      for (int j = 0; j < 23; j++) begin
        refit_sums[48 * j +: 48] = words[base + 2 + j][47:0];
      end
      refit_start = 1'b1;
    end else begin
      load_slots(base);
      wait_idle();
      attempt_start = 1'b1;
    end
    @(negedge clk);
    attempt_start = 1'b0;
    refit_start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("case %0d: no done", number);
        $fatal(1);
      end
    end

    if (done_refit !== refit) begin
      $error("case %0d: done_refit %b", number, done_refit);
      errors++;
    end
    case (status)
      0: begin
        if (done_reject !== 1'b0 || done_coef !== expected) begin
          $error("case %0d: reject %b pretest %b coef %h, expected %h", number, done_reject, done_pretest,
                 done_coef, expected);
          errors++;
        end
      end
      1: begin
        if (done_reject !== 1'b1 || done_pretest !== 1'b1) begin
          $error("case %0d: reject %b pretest %b, expected a pre-test reject", number, done_reject, done_pretest);
          errors++;
        end
      end
      default: begin
        if (done_reject !== 1'b1 || done_pretest !== 1'b0) begin
          $error("case %0d: reject %b pretest %b coef %h, expected a late reject", number, done_reject,
                 done_pretest, done_coef);
          errors++;
        end
      end
    endcase

    if (refit && status != 0) begin
      refit_failures++;
      refit_fail_cycles_max = (cycles > refit_fail_cycles_max) ? cycles : refit_fail_cycles_max;
    end else if (refit) begin
      refits++;
      refit_cycles_sum += cycles;
      refit_cycles_max = (cycles > refit_cycles_max) ? cycles : refit_cycles_max;
    end else if (status == 0) begin
      accepted++;
      accept_cycles_sum += cycles;
      accept_cycles_max = (cycles > accept_cycles_max) ? cycles : accept_cycles_max;
    end else if (status == 1) begin
      pretest_rejects++;
      pretest_cycles_max = (cycles > pretest_cycles_max) ? cycles : pretest_cycles_max;
    end else begin
      late_rejects++;
      late_cycles_min = (cycles < late_cycles_min) ? cycles : late_cycles_min;
      late_cycles_max = (cycles > late_cycles_max) ? cycles : late_cycles_max;
    end
  endtask

  // an attempt dropped half-way must leave the solver idle and ready
  task automatic run_abort(input int number, input int after);
    int base;
    base = 1 + number * WORDS;
    wait_idle();
    load_slots(base);
    wait_idle();
    attempt_start = 1'b1;
    @(negedge clk);
    attempt_start = 1'b0;
    repeat (after) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    if (!idle || !slots_free) begin
      $error("abort after %0d cycles: idle %b slots_free %b", after, idle, slots_free);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("no +vectors=FILE given");
      $fatal(1);
    end
    $readmemh(path, words);
    count = int'(words[0]);
    if (count == 0 || count > MAX_CASES) begin
      $error("no cases in %s", path);
      $fatal(1);
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < count; n++) begin
      if (n % 97 == 50) begin
        run_abort(n, (n * 7) % 300);
      end
      run_case(n, $test$plusargs("bad") && n == count / 2);
    end

    $display("accepted attempts %0d: cycles mean %0d max %0d", accepted,
             accepted ? accept_cycles_sum / accepted : 0, accept_cycles_max);
    $display("pre-test rejects %0d: cycles max %0d", pretest_rejects, pretest_cycles_max);
    $display("late rejects %0d: cycles min %0d max %0d", late_rejects, late_cycles_min, late_cycles_max);
    $display("refits %0d: cycles mean %0d max %0d", refits, refits ? refit_cycles_sum / refits : 0,
             refit_cycles_max);
    $display("refit failures %0d: cycles max %0d", refit_failures, refit_fail_cycles_max);
    if (accept_cycles_max > ATTEMPT_BUDGET) begin
      $display("accepted attempt over the budget of %0d cycles", ATTEMPT_BUDGET);
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
