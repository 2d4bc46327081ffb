`timescale 1ns/1ps

package hge_tb_pkg;

  // register map
  localparam logic [9:0] ID_STATUS = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] INLIER_THR = 10'h003;
  localparam logic [9:0] PIVOT_MIN = 10'h004;
  localparam logic [9:0] AREA_MIN = 10'h005;
  localparam logic [9:0] MAX_DRAWS = 10'h006;
  localparam logic [9:0] STOP_LOG = 10'h007;
  localparam logic [9:0] SEED = 10'h008;
  localparam logic [9:0] SCHED_LEN = 10'h009;
  localparam logic [9:0] STAT_FRAMES = 10'h010;
  localparam logic [9:0] STAT_DRAWS = 10'h011;
  localparam logic [9:0] STAT_REJECTS = 10'h012;
  localparam logic [9:0] STAT_PRETEST_REJECTS = 10'h013;
  localparam logic [9:0] STAT_HYPOTHESES = 10'h014;
  localparam logic [9:0] STAT_REFITS = 10'h015;
  localparam logic [9:0] STAT_SCORE_CYCLES = 10'h016;
  localparam logic [9:0] STAT_SCORE_TESTS = 10'h017;
  localparam logic [9:0] STAT_REFIT_CYCLES = 10'h018;
  localparam logic [9:0] STAT_SOLVE_CYCLES = 10'h019;
  localparam logic [9:0] STAT_ACCEPT_CYCLES = 10'h01A;
  localparam logic [9:0] SCHEDULE = 10'h100;

  localparam logic [31:0] ID_WORD = 32'h5A48_4710;
  localparam logic [31:0] CORE_READY = 32'h0000_0001;
  localparam logic [31:0] STATUS_LOADING = 32'h0000_0001;
  localparam logic [31:0] STATUS_ESTIMATING = 32'h0000_0002;
  localparam logic [31:0] STATUS_RESULT_PENDING = 32'h0000_0004;
  localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0008;

  localparam int ERROR_LIMIT = 60;

  int unsigned errors = 0;
  int unsigned checks = 0;
  logic [31:0] random_state = 32'h1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT)
      $fatal(1, "BENCH FAIL: stopped after %0d failed checks", errors);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // bench stimulus generator, independent of the simulator's own
  function automatic void seed_random(int unsigned seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    repeat (8)
      void'(random_word());
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_word() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  function automatic bit is_schedule(logic [9:0] address);
    return address[9:8] == 2'b01;
  endfunction

  function automatic bit is_config(logic [9:0] address);
    return address >= INLIER_THR && address <= SCHED_LEN;
  endfunction

  function automatic bit is_statistic(logic [9:0] address);
    return address >= STAT_FRAMES && address <= STAT_ACCEPT_CYCLES;
  endfunction

  // mapped registers that live in the core clock domain
  function automatic bit is_core_register(logic [9:0] address);
    return (address >= CTRL && address <= SCHED_LEN) || is_statistic(address) || is_schedule(address);
  endfunction

  function automatic bit is_mapped(logic [9:0] address);
    return address == ID_STATUS || is_core_register(address);
  endfunction

  function automatic logic [31:0] reset_value(logic [9:0] address);
    case (address)
      ID_STATUS: return ID_WORD | CORE_READY;
      INLIER_THR: return 32'h0000_0080;
      PIVOT_MIN: return 32'h3586_37BD;
      AREA_MIN: return 32'h0001_0000;
      MAX_DRAWS: return 32'h0000_0400;
      STOP_LOG: return 32'h0000_049B;
      SEED: return 32'h2545_F491;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(logic [9:0] address);
    if (is_schedule(address))
      return 32'hFFFF_FFFF;
    case (address)
      CTRL: return 32'h0000_0001;
      INLIER_THR: return 32'h0000_FFFF;
      PIVOT_MIN: return 32'hFFFF_FFFF;
      AREA_MIN: return 32'hFFFF_FFFF;
      MAX_DRAWS: return 32'h0000_FFFF;
      STOP_LOG: return 32'h0000_FFFF;
      SEED: return 32'hFFFF_FFFF;
      SCHED_LEN: return 32'h0000_01FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [9:0] address);
    if (is_schedule(address))
      return $sformatf("SCHEDULE[%0d]", address[7:0]);
    case (address)
      ID_STATUS: return "ID_STATUS";
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      INLIER_THR: return "INLIER_THR";
      PIVOT_MIN: return "PIVOT_MIN";
      AREA_MIN: return "AREA_MIN";
      MAX_DRAWS: return "MAX_DRAWS";
      STOP_LOG: return "STOP_LOG";
      SEED: return "SEED";
      SCHED_LEN: return "SCHED_LEN";
      STAT_FRAMES: return "STAT_FRAMES";
      STAT_DRAWS: return "STAT_DRAWS";
      STAT_REJECTS: return "STAT_REJECTS";
      STAT_PRETEST_REJECTS: return "STAT_PRETEST_REJECTS";
      STAT_HYPOTHESES: return "STAT_HYPOTHESES";
      STAT_REFITS: return "STAT_REFITS";
      STAT_SCORE_CYCLES: return "STAT_SCORE_CYCLES";
      STAT_SCORE_TESTS: return "STAT_SCORE_TESTS";
      STAT_REFIT_CYCLES: return "STAT_REFIT_CYCLES";
      STAT_SOLVE_CYCLES: return "STAT_SOLVE_CYCLES";
      STAT_ACCEPT_CYCLES: return "STAT_ACCEPT_CYCLES";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic string beat_name(int beat);
    case (beat)
      0: return "h11";
      1: return "h12";
      2: return "h13";
      3: return "h21";
      4: return "h22";
      5: return "h23";
      6: return "h31";
      7: return "h32";
      default: return "count";
    endcase
  endfunction

endpackage
