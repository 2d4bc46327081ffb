--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,6 +6,10 @@
 default parameters. Results are checked bit-exact against the reference model's vectors in tests/cases, and every run
 ends with the line ``BENCH PASS`` when all its checks hold.
 
+This is the bench of version 2 of the block, whose count beat also carries the stop reason and the number of
+hypotheses. It stands in the patched copy of the sources under build/eco/src, and is built and run from the
+repository root, so it reads its cases from build/eco/src/tests/cases.
+
 Files
 -----
 
@@ -26,11 +30,13 @@
 
 The bench is built and run from the repository root::
 
-    verilator --binary --timing -Wno-fatal --top-module zumaia_hge_tb rtl/*/*.sv tb/models/*.sv tb/*.sv
+    verilator --binary --timing -Wno-fatal --top-module zumaia_hge_tb build/eco/src/rtl/*/*.sv \
+      build/eco/src/tb/models/*.sv build/eco/src/tb/*.sv
     obj_dir/Vzumaia_hge_tb +test=workload +period_ns=1.0
 
 ``+seed=N`` seeds the bench's own stimulus generator, so a run repeats exactly for the same seed. ``+verbose`` prints
-the time of each frame end and result. The clocks are set by these plusargs, in ns:
+the time of each frame end and result. ``+cases=DIR/`` reads the cases from another folder (the trailing slash is
+needed), for example ``+cases=tests/cases/`` when the bench runs from the copy's root. The clocks are set by these plusargs, in ns:
 
 .. list-table::
    :header-rows: 1
@@ -116,6 +122,11 @@
      - Check
    * -
      - Every result beat equals the model's word, results arrive in frame order, and none arrives with no result owed.
+   * -
+     - The count beat's inlier count (bits 11:0), stop reason (13:12) and hypotheses (31:16) each equal the model's,
+       bits 15:14 are 0 and the reason is never 3. The model's word must agree with its own statistics for the frame,
+       or the run fails as a bench fault. Where a frame's statistics are read after its result has left, STAT_HYPOTHESES
+       must equal the hypotheses that the result carried.
    * - DR-3
      - ``result_tlast`` is high on the ninth beat of a result and on no other, so every result has exactly nine beats.
        A beat held by ``result_tready`` low stays on the port unchanged until it is taken.
@@ -139,6 +150,9 @@
        the design draws ahead of a stop. STAT_SCORE_TESTS equals STAT_HYPOTHESES times N (DR-4). Where every rejection
        of a frame is by the pre-test, the rejections take at most 40 solver cycles each.
 
+The small run must see each stop reason (0, 1 and 2) at least once, and every run prints how many count beats carried
+each reason. The regs run reads version 2 in ID_STATUS bits 7:4.
+
 The workload, small and refits runs also time the stopping rule. Each frame that ends by the rule is sent a second
 time with MAX_DRAWS at the model's draw count, which keeps its result and leaves nothing drawn ahead, while
 STAT_HYPOTHESES is read without pause. The last comparison must fall exactly b(k) + 2 cycles before the decision and
@@ -184,13 +198,16 @@
        ``FIGURE lane_rate X`` with X = STAT_SCORE_TESTS / (LANES x STAT_SCORE_CYCLES), cross-checked against
        STAT_HYPOTHESES x N (DR-4).
    * - ``+test=small``
-     - small_frames, collinear, identical, corner, pivot_limit
+     - small_frames, collinear, identical, corner, pivot_limit, stop_reasons, last_draw, no_draws
      - Frames of 1, 2, 3, 4, 5 and 8 matches, four collinear matches and 2,048 identical ones, which must all end
        estimation (DR-9). The frame of 8 matches scores its hypotheses back to back and finds two new bests, so its
        statistics show a hypothesis lost or scored twice (RC-2). Then a schedule word whose threshold (32) lies past
        the draw limit, four-match frames whose results depend on the last bit of a reciprocal, and a PIVOT_MIN of
-       2\ :sup:`-6` that rejects samples at the first and at a later pivot. Random gaps in the match stream and random
-       ``result_tready``.
+       2\ :sup:`-6` that rejects samples at the first and at a later pivot. Then each stop reason with frames of 1, 2
+       and 3 matches after estimated frames, the stopping rule met by the hypothesis of the last draw that MAX_DRAWS
+       allows (reason 1, also after a new best on that draw) beside a frame that would meet it one draw later
+       (reason 2), and MAX_DRAWS = 0 on frames of 4 and 40 matches (reason 2, no draw). Random gaps in the match
+       stream and random ``result_tready``.
    * - ``+test=schedule``
      - sched_beyond, sched_last
      - A schedule that grows n beyond N, and a frame that reaches the schedule's last word (DR-9). The schedule is
@@ -217,9 +234,12 @@
        while a core read waits for the core, CTRL.ENABLE holding off a frame and, cleared in mid-frame, stopping none of
        its beats, STATUS.LOADING and RESULT_PENDING, STAT_FRAMES.
    * - ``+test=backpressure +seed=1``
-     - random_a
+     - random_a, held_results
      - ``result_tready`` toggling every cycle while the next frame arrives (DR-3), then held low until the frames
-       behind the result have loaded and estimated.
+       behind the result have loaded and estimated. Then four frames with ``result_tready`` held low, and released for
+       exactly one result at a time: the first result waits while the second frame is estimated, the second waits at
+       the port while the third is estimated and the third while the short fourth frame clears the statistics (EC-1).
+       The four end by the rule, the draw limit, the rule and no estimation, with different counts and hypotheses.
    * - ``+test=random +seed=2``
      - random_b
      - Random gaps and random ``result_tready``. Every configuration register is written with random values while each
@@ -235,6 +255,11 @@
      - none
      - Resets in each cycle of a register transfer between the clocks (DR-7, RC-1).
 
+One run stands outside sign-off, because it simulates about 29 million ``core_clk`` cycles. ``+test=count_max``
+sends the case count_max, a four-match frame with INLIER_THR = 0 and MAX_DRAWS = 65,535, so that no hypothesis
+scores and the stopping rule is never evaluated. Its count beat must read 0xFFFF2000 and STAT_HYPOTHESES 65,535
+(EC-2). ``make eco-count-max`` runs it on the RTL in the simulator.
+
 The reset test works through these steps, checking the results of every frame.
 
 #. ``core_rst_n`` alone in mid-frame, at four phases of ``core_clk`` (0.1, 0.3, 0.7 and 0.9 of the period after the
@@ -270,7 +295,17 @@
 Measured
 --------
 
-On the RTL at the default parameters, every run passes in Verilator (sign-off's bench check in the release run of release 1.1). With
+On the patched RTL of version 2, every run passes in Verilator in sign-off's bench check of the ECO's configuration,
+whose twelve runs simulate for 17.7 s together. The count_max run passes in the simulator in 41 s and ends after
+28,825,845 ``core_clk`` cycles. Three bad copies of the patched RTL were run through the bench: one that answers
+the draw limit before the rule fails the small, workload, refits and backpressure runs at the count beat, one whose
+result stage sends the hypotheses and stop reason at its inputs instead of those taken at the load fails the
+backpressure run at each held result, and one that keeps twelve bits of the count passes every sign-off run and fails
+count_max. A copy that exchanges bits 15 and 14 of the count passes count_max too, since 65,535 has every bit set,
+and only the result unit bench finds it.
+
+The rest of this section was measured on the RTL of release 1.1 with its bench. On the RTL at the default
+parameters, every run passes in Verilator (sign-off's bench check in the release run of release 1.1). With
 the bench of release 1.0 the small, refits, resets and workload runs were also run in the four-state simulator, and
 pass there. The resets test with slow and stopped ``core_clk`` has not been run in the four-state simulator. The twelve
 Verilator runs take 15 to 17 s one after another on one core, depending on the load of the machine (the longest, the
@@ -327,6 +362,10 @@
      - ``port/port.f``, ``port_tb``
      - in the bench
      - ``BENCH PASS``
+   * - result
+     - ``result/result.f``, ``tb_result``
+     - in the bench
+     - ``TEST PASS``
    * - score
      - ``score/score.f``, ``tb_score``
      - ``score/gen_vectors.py``
@@ -343,3 +382,13 @@
 The core bench reads its case from tests/cases, so the target writes the workload case again into build/unit/core
 only to compare it with the committed files, and fails if they differ. Vectors already in place are kept, so that a
 damaged copy in another folder (``make unit-benches UNIT_DIR=build/unit-bad``) is run as it stands.
+
+The result bench loads 3,000 results into ``hge_result`` with random ``result_tready`` and checks every beat bit for
+bit (EC-2). Each result has its own stop reason (0, 1 and 2 in turn) and a 16-bit hypothesis count, first each bit
+alone and each bit cleared alone, then all ones and random counts, so that a count cut to twelve bits or two
+exchanged bits fail it. Loads offered while the stage is full, and the load inputs between loads, carry other
+values that must not reach the port.
+
+In the patched copy the core, port and result benches run from the copy's root (``make eco-unit-benches``), so that
+the core bench reads the copy's regenerated workload case. The port bench, and the four-state check of
+tests/xcheck (``make eco-xcheck``), expect version 2 in ID_STATUS (EC-3).
--- a/tb/hge_tb_pkg.sv
+++ b/tb/hge_tb_pkg.sv
@@ -26,7 +26,8 @@
   localparam logic [9:0] STAT_ACCEPT_CYCLES = 10'h01A;
   localparam logic [9:0] SCHEDULE = 10'h100;
 
-  localparam logic [31:0] ID_WORD = 32'h5A48_4710;
+  localparam logic [31:0] ID_WORD = 32'h5A48_4720;
+  localparam int VERSION = 2;
   localparam logic [31:0] CORE_READY = 32'h0000_0001;
   localparam logic [31:0] STATUS_LOADING = 32'h0000_0001;
   localparam logic [31:0] STATUS_ESTIMATING = 32'h0000_0002;
@@ -168,6 +169,12 @@
     endcase
   endfunction
 
+  // fields of the count beat
+  function automatic string count_fields(logic [31:0] word);
+    return $sformatf("count %0d, stop reason %0d, hypotheses %0d, bits 15:14 %b", word[11:0], word[13:12],
+                     word[31:16], word[15:14]);
+  endfunction
+
   function automatic string beat_name(int beat);
     case (beat)
       0: return "h11";
--- a/tb/zumaia_hge_tb.sv
+++ b/tb/zumaia_hge_tb.sv
@@ -41,6 +41,7 @@
   real reset_ns = RESET_MIN_NS;
   real time_scale = 1.0;
   string test_name = "workload";
+  string case_root = "build/eco/src/tests/cases/";
   int unsigned seed = 1;
   real watchdog_ns = 4.0e6;
   bit verbose = 1'b0;
@@ -324,6 +325,9 @@
   logic sink_stalled = 1'b0;
   logic [31:0] stalled_data = '0;
   logic stalled_last = 1'b0;
+  logic [31:0] received_count [0:MAX_RECORDS-1];
+  bit received [0:MAX_RECORDS-1];
+  int stop_reasons_seen [0:3] = '{0, 0, 0, 0};
   longint result_start_cycle = 0;
 
   // no beat may enter between the end of a frame and its result
@@ -533,6 +537,8 @@
     check(result_tdata === expected,
           $sformatf("case %s frame %0d result %s: expected %h, seen %h", case_name, record, beat_name(sink_beat),
                     expected, result_tdata));
+    if (sink_beat == 8)
+      check_count_beat(record, expected);
     check(result_tlast === (sink_beat == 8),
           $sformatf("case %s frame %0d result %s: result_tlast %b", case_name, record, beat_name(sink_beat),
                     result_tlast));
@@ -545,6 +551,31 @@
     end
   endfunction
 
+  // The count beat carries the stop reason and the hypotheses of its own frame, so each field is
+  // held to the model's word on its own, and the model's word to the frame's statistics.
+  function automatic void check_count_beat(int record, logic [31:0] expected);
+    int statistics;
+    if (record < 0 || $isunknown(result_tdata))
+      return;
+    stop_reasons_seen[result_tdata[13:12]]++;
+    received_count[record] = result_tdata;
+    received[record] = 1'b1;
+    check(result_tdata[11:0] === expected[11:0] && result_tdata[13:12] === expected[13:12] &&
+          result_tdata[31:16] === expected[31:16],
+          $sformatf("case %s frame %0d count beat: %s, model %s", case_name, record, count_fields(result_tdata),
+                    count_fields(expected)));
+    check(result_tdata[15:14] === 2'b00 && result_tdata[13:12] !== 2'd3,
+          $sformatf("case %s frame %0d count beat: %s, bits 15:14 must be 0 and reason 3 is never sent", case_name,
+                    record, count_fields(result_tdata)));
+    if (case_has_statistics) begin
+      statistics = 8 * record;
+      if (expected[31:16] != case_statistics[statistics][15:0] ||
+          (expected[13:12] == 2'd0) != (case_statistics[statistics + 6] < 4))
+        fail($sformatf("bench fault: case %s frame %0d: model count beat %h against %0d hypotheses and N %0d",
+                       case_name, record, expected, case_statistics[statistics], case_statistics[statistics + 6]));
+    end
+  endfunction
+
   initial begin : result_sink
     forever begin
       @(core_sample);
@@ -770,7 +801,7 @@
     int results;
     int frames;
     logic swallowing;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
     if (count_words({folder, "config.hex"}) < 0 || count_words({folder, "schedule.hex"}) < 0 ||
         count_words({folder, "frames.hex"}) < 0 || count_words({folder, "expected.hex"}) < 0)
       $fatal(1, "BENCH FAIL: test vectors %s missing", folder);
@@ -785,6 +816,8 @@
       case_frames[i] = '0;
     foreach (case_expected[i])
       case_expected[i] = '0;
+    foreach (received[i])
+      received[i] = 1'b0;
     $readmemh({folder, "config.hex"}, case_config);
     $readmemh({folder, "schedule.hex"}, case_schedule);
     $readmemh({folder, "frames.hex"}, case_frames);
@@ -950,6 +983,10 @@
       check(tests === case_statistics[model + 5], $sformatf("STAT_SCORE_TESTS %0d, model %0d", tests,
                                                           case_statistics[model + 5]));
     end
+    if (record_result[record] >= 0 && received[record_result[record]])
+      check(hypotheses === 32'(received_count[record_result[record]][31:16]),
+            $sformatf("case %s frame %0d: STAT_HYPOTHESES %0d, but its count beat carried %s", case_name, record,
+                      hypotheses, count_fields(received_count[record_result[record]])));
     if (match_count >= 4) begin
       check(64'(tests) == 64'(hypotheses) * 64'(match_count),
             $sformatf("STAT_SCORE_TESTS %0d is not STAT_HYPOTHESES %0d times N %0d", tests, hypotheses, match_count));
@@ -1213,7 +1250,12 @@
     run_case_by_frame("identical", 1'b0, 1.0e6, 1'b1);
     run_case_by_frame("corner", 1'b0, 5.0e5, 1'b1);
     run_case_by_frame("pivot_limit", 1'b0, 5.0e5, 1'b1);
+    run_case_by_frame("stop_reasons", 1'b0, 5.0e5, 1'b1);
+    run_case_by_frame("last_draw", 1'b0, 5.0e5, 1'b1);
+    run_case_by_frame("no_draws", 1'b0, 5.0e5, 1'b1);
     check(stops_timed > 0, "small: no stop check was timed");
+    for (int reason = 0; reason < 3; reason++)
+      check(stop_reasons_seen[reason] > 0, $sformatf("small: no result ended with stop reason %0d", reason));
   endtask
 
   task automatic check_schedule_words(input int count, input string context_text);
@@ -1330,6 +1372,9 @@
         reg_write(10'(address), reset_value(10'(address)));
 
     // read-only and unmapped words
+    reg_read(ID_STATUS, word);
+    check(word[7:4] === 4'(VERSION), $sformatf("ID_STATUS %h gives version %0d, expected %0d", word, word[7:4],
+                                               VERSION));
     reg_write(ID_STATUS, 32'h0);
     reg_expect(ID_STATUS, ID_WORD | CORE_READY, "after a write");
     reg_write(STATUS, 32'hFFFF_FFFF);
@@ -1434,6 +1479,83 @@
     wait_core_cycles(1000);
     sink_mode = SINK_TOGGLE;
     wait_traffic(1.0e6, "random_a with the result held");
+    test_held_results();
+  endtask
+
+  // lets exactly one result leave and holds the next at the port
+  task automatic release_one_result();
+    int received_before;
+    received_before = results_received;
+    sink_mode = SINK_READY;
+    wait (results_received > received_before);
+    sink_mode = SINK_HOLD;
+  endtask
+
+  // the last hypothesis may still start four refits of about 450 cycles each
+  task automatic wait_estimated(input int record);
+    logic [31:0] word;
+    int model;
+    model = 8 * record_result[record];
+    for (int attempt = 0; attempt < 2000; attempt++) begin
+      reg_read(STAT_HYPOTHESES, word);
+      if (word === case_statistics[model])
+        break;
+    end
+    wait_core_cycles(3000);
+  endtask
+
+  // Each result waits at the port while the next frame is estimated, so the statistics hold another
+  // frame's figures whenever a held result leaves. The last frame is short, which clears them.
+  task automatic test_held_results();
+    int closed;
+    int received_before;
+    load_case("held_results");
+    configure_case();
+    sink_mode = SINK_HOLD;
+    closed = frames_closed;
+    received_before = results_received;
+    send_all_records();
+
+    // the first result waits while the second frame is estimated, and the third may not load
+    wait (frames_closed == closed + 2);
+    wait_estimated(1);
+    check(results_received == received_before && frames_closed == closed + 2,
+          $sformatf("held_results: %0d results left and %0d frames loaded behind a held result",
+                    results_received - received_before, frames_closed - closed));
+
+    // the second result waits at the port while the third frame is estimated
+    release_one_result();
+    wait (frames_closed == closed + 3);
+    wait_estimated(2);
+    read_statistics(2, 1'b0);
+    check(results_received == received_before + 1,
+          $sformatf("held_results: %0d results left while the second was held", results_received - received_before));
+
+    // the third waits while the short fourth frame clears the statistics
+    release_one_result();
+    wait (frames_closed == closed + 4);
+    wait_core_cycles(300);
+    read_statistics(3, 1'b0);
+    sink_mode = SINK_TOGGLE;
+    wait_traffic(1.0e6, "held_results");
+    for (int result = 0; result < 4; result++)
+      check(received[result], $sformatf("held_results: no count beat for frame %0d", result));
+  endtask
+
+  // one frame of 65,535 hypotheses, outside the runs of sign-off
+  task automatic test_count_max();
+    logic [31:0] word;
+    watchdog_ns = 6.0e7;
+    load_case("count_max");
+    configure_case();
+    send_all_records();
+    wait_traffic(5.0e7, "count_max");
+    check(received[0] && received_count[0] === 32'hFFFF_2000,
+          $sformatf("count_max: count beat %h (%s), expected ffff2000", received_count[0],
+                    count_fields(received_count[0])));
+    reg_read(STAT_HYPOTHESES, word);
+    check(word === 32'd65535, $sformatf("count_max: STAT_HYPOTHESES %0d, expected 65535", word));
+    read_statistics(0, 1'b0);
   endtask
 
   task automatic test_random();
@@ -1822,6 +1944,7 @@
     clocks_set = 1'b1;
 
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
     seed_random(seed);
@@ -1846,6 +1969,7 @@
       "random": test_random();
       "resets": test_resets();
       "crossing": test_crossing();
+      "count_max": test_count_max();
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -1855,6 +1979,8 @@
     check(result_queue.size() == 0 && sink_beat == 0, "results still pending at the end");
     $display("test %s: %0d frames, %0d results checked, %0d register acknowledges, %0d checks, %0d core cycles",
              test_name, frames_closed, results_received, acks_seen, checks, core_cycle);
+    $display("test %s: count beats with stop reason 0: %0d, 1: %0d, 2: %0d", test_name, stop_reasons_seen[0],
+             stop_reasons_seen[1], stop_reasons_seen[2]);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
--- a/tests/unit/port/port_tb.sv
+++ b/tests/unit/port/port_tb.sv
@@ -1,6 +1,6 @@
 module port_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A484710;
+  localparam logic [31:0] ID_VALUE = 32'h5A484720;
   localparam int STUB_WORDS = 16;
   localparam real RESET_NS = 20.0;
 
--- a/tests/unit/result/result.f
+++ b/tests/unit/result/result.f
@@ -0,0 +1,4 @@
+rtl/top/hge_clock_gate.sv
+tb/models/ICGx1_ASAP7_75t_R.sv
+rtl/ctrl/hge_result.sv
+tests/unit/result/tb_result.sv
--- a/tests/unit/result/tb_result.sv
+++ b/tests/unit/result/tb_result.sv
@@ -0,0 +1,226 @@
+module tb_result;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int RESULTS = 3000;
+
+  logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         load = 1'b0;
+  logic [127:0] load_coef = '0;
+  logic [11:0]  load_count = '0;
+  logic [1:0]   load_reason = '0;
+  logic [15:0]  load_hyps = '0;
+  logic         free;
+  logic         busy;
+  logic         frame_sent;
+  logic [31:0]  result_tdata;
+  logic         result_tvalid;
+  logic         result_tlast;
+  logic         result_tready = 1'b0;
+
+  always #0.5 clk = ~clk;
+
+  hge_result dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .port_rst_n    (rst_n),
+    .scan_en       (1'b0),
+    .load          (load),
+    .load_coef     (load_coef),
+    .load_count    (load_count),
+    .load_reason   (load_reason),
+    .load_hyps     (load_hyps),
+    .free          (free),
+    .busy          (busy),
+    .frame_sent    (frame_sent),
+    .result_tdata  (result_tdata),
+    .result_tvalid (result_tvalid),
+    .result_tlast  (result_tlast),
+    .result_tready (result_tready)
+  );
+
+  int errors = 0;
+  int loads = 0;
+  int results = 0;
+  int beats = 0;
+  int reasons [0:2] = '{0, 0, 0};
+  logic [15:0] hyps_ones = '0;
+  logic [15:0] hyps_zeros = '0;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 20)
+      $display("FAIL at %0.1f ns: %s", $realtime, message);
+  endfunction
+
+  // a Q2.13 code as its exact FP32 value, +0 for a zero code
+  function automatic logic [31:0] code_word(logic [15:0] code);
+    logic [16:0] magnitude;
+    int top;
+    if (code == 16'd0)
+      return 32'd0;
+    magnitude = code[15] ? 17'(-$signed({code[15], code})) : {1'b0, code};
+    top = 0;
+    for (int b = 0; b < 17; b++)
+      if (magnitude[b])
+        top = b;
+    return {code[15], 8'(127 + top - 13), 23'((32'(magnitude) << (23 - top)) & 32'h007F_FFFF)};
+  endfunction
+
+  function automatic logic [31:0] count_beat(logic [11:0] count, logic [1:0] reason, logic [15:0] hyps);
+    return {hyps, 2'b00, reason, count};
+  endfunction
+
+  // hypothesis counts: single bits and their complements first, so each bit is seen alone, then random
+  function automatic logic [15:0] hyps_pattern(int index);
+    if (index < 16)
+      return 16'h1 << index;
+    if (index < 32)
+      return ~(16'h1 << (index - 16));
+    case (index)
+      32: return 16'hFFFF;
+      33: return 16'h0000;
+      34: return 16'hAAAA;
+      35: return 16'h5555;
+      36: return 16'hF000;
+      37: return 16'h0FFF;
+      default: return 16'($urandom);
+    endcase
+  endfunction
+
+  function automatic logic [15:0] code_pattern(int index, int slot);
+    case ((index + slot) % 9)
+      0: return 16'h0000;
+      1: return 16'h8000;
+      2: return 16'h7FFF;
+      3: return 16'h2000;
+      4: return 16'hFFFF;
+      default: return 16'($urandom);
+    endcase
+  endfunction
+
+  // expected words, nine a result
+  logic [31:0] expected [$];
+
+  // loader: waits for free, then loads for one cycle; loads offered while the unit is full must be ignored
+  initial begin
+    logic [127:0] coef;
+    int wait_cycles;
+    repeat (6)
+      @(posedge clk);
+    #0.1;
+    rst_n = 1'b1;
+    for (int index = 0; index < RESULTS; index++) begin
+      wait_cycles = $urandom_range(0, 12);
+      repeat (wait_cycles) begin
+        @(posedge clk);
+        #0.1;
+        load_coef = {$urandom, $urandom, $urandom, $urandom};
+        load_count = 12'($urandom);
+        load_reason = 2'($urandom);
+        load_hyps = 16'($urandom);
+        load = !free && $urandom_range(0, 1) == 1;
+      end
+      load = 1'b0;
+      while (!free) begin
+        @(posedge clk);
+        #0.1;
+        load_hyps = ~load_hyps;
+        load_reason = ~load_reason;
+        load = $urandom_range(0, 3) == 0;
+      end
+      for (int slot = 0; slot < 8; slot++)
+        coef[16 * slot +: 16] = code_pattern(index, slot);
+      load = 1'b1;
+      load_coef = coef;
+      load_count = index % 5 == 0 ? 12'hFFF : 12'($urandom);
+      load_reason = 2'(index % 3);
+      load_hyps = hyps_pattern(index);
+      for (int slot = 0; slot < 8; slot++)
+        expected.push_back(code_word(coef[16 * slot +: 16]));
+      expected.push_back(count_beat(load_count, load_reason, load_hyps));
+      reasons[index % 3]++;
+      hyps_ones |= load_hyps;
+      hyps_zeros |= ~load_hyps;
+      loads++;
+      @(posedge clk);
+      #0.1;
+      load = 1'b0;
+      load_hyps = ~load_hyps;
+      load_reason = 2'(~load_reason);
+      load_count = ~load_count;
+    end
+  end
+
+  // sink: random ready; a held beat must stay unchanged
+  logic [31:0] held_data;
+  logic        held_last;
+  logic        held = 1'b0;
+
+  always @(negedge clk)
+    result_tready <= $urandom_range(0, 99) < 65;
+
+  always @(posedge clk) begin
+    logic [31:0] want;
+    if (rst_n) begin
+      if (held && (result_tvalid !== 1'b1 || result_tdata !== held_data || result_tlast !== held_last))
+        fail($sformatf("held beat changed: %h/%b became %h/%b (valid %b)", held_data, held_last, result_tdata,
+                       result_tlast, result_tvalid));
+      if (result_tvalid === 1'b1 && result_tready) begin
+        if (expected.size() == 0) begin
+          fail($sformatf("beat %h with no result loaded", result_tdata));
+        end else begin
+          want = expected.pop_front();
+          if (result_tdata !== want) begin
+            if (beats % 9 == 8)
+              fail($sformatf("result %0d count beat %h: count %0d reason %0d hypotheses %h bits 15:14 %b, expected %h (count %0d reason %0d hypotheses %h)",
+                             results, result_tdata, result_tdata[11:0], result_tdata[13:12], result_tdata[31:16],
+                             result_tdata[15:14], want, want[11:0], want[13:12], want[31:16]));
+            else
+              fail($sformatf("result %0d beat %0d: %h, expected %h", results, beats % 9, result_tdata, want));
+          end
+          if (result_tlast !== (beats % 9 == 8))
+            fail($sformatf("result %0d beat %0d: result_tlast %b", results, beats % 9, result_tlast));
+          if (frame_sent !== (beats % 9 == 8))
+            fail($sformatf("result %0d beat %0d: frame_sent %b", results, beats % 9, frame_sent));
+        end
+        beats++;
+        if (beats % 9 == 0)
+          results++;
+      end
+      held = result_tvalid === 1'b1 && !result_tready;
+      held_data = result_tdata;
+      held_last = result_tlast;
+    end
+  end
+
+  initial begin
+    #(500000.0);
+    $fatal(1, "TEST FAIL: watchdog, %0d of %0d results loaded", loads, RESULTS);
+  end
+
+  initial begin
+    if (code_word(16'h2000) !== 32'h3F80_0000 || code_word(16'h8000) !== 32'hC080_0000 ||
+        code_word(16'h0001) !== 32'h3900_0000 || code_word(16'h7FFF) !== 32'h407F_FE00)
+      fail("bench fault: reference conversion");
+    wait (loads == RESULTS);
+    for (int cycle = 0; cycle < 200 && expected.size() != 0; cycle++)
+      @(posedge clk);
+    repeat (20)
+      @(posedge clk);
+    if (expected.size() != 0)
+      fail($sformatf("%0d beats never sent", expected.size()));
+    if (hyps_ones !== 16'hFFFF || hyps_zeros !== 16'hFFFF || reasons[0] == 0 || reasons[1] == 0 || reasons[2] == 0)
+      fail("bench fault: a hypothesis bit or a reason was never loaded");
+    $display("result: %0d results, %0d beats, reasons %0d/%0d/%0d", results, beats, reasons[0], reasons[1],
+             reasons[2]);
+    if (errors == 0) begin
+      $display("TEST PASS");
+      $finish;
+    end
+    $fatal(1, "TEST FAIL: %0d errors", errors);
+  end
+
+endmodule
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -183,7 +183,7 @@
     #(IDLE_NS);
 
     read_register(10'h000, data);
-    if (data[31:4] !== 28'h5A48471) begin
+    if (data[31:4] !== 28'h5A48472) begin
       fail($sformatf("ID_STATUS reads %h", data));
     end
     read_register(10'h001, data);
--- a/design.json
+++ b/design.json
@@ -1,34 +1,34 @@
 {
   "top": "zumaia_hge",
   "files": [
-    "rtl/ctrl/hge_broadcast.sv",
-    "rtl/ctrl/hge_control.sv",
-    "rtl/ctrl/hge_core.sv",
-    "rtl/ctrl/hge_core_regs.sv",
-    "rtl/ctrl/hge_lane_feed.sv",
-    "rtl/ctrl/hge_result.sv",
-    "rtl/ctrl/hge_score_seq.sv",
-    "rtl/ctrl/hge_stat_counter.sv",
-    "rtl/front/hge_gather.sv",
-    "rtl/front/hge_ingest.sv",
-    "rtl/front/hge_match_bank.sv",
-    "rtl/front/hge_sampler.sv",
-    "rtl/front/hge_sched_mem.sv",
-    "rtl/score/hge_lane.sv",
-    "rtl/score/hge_tree.sv",
-    "rtl/solver/hge_f2q.sv",
-    "rtl/solver/hge_fma.sv",
-    "rtl/solver/hge_i2f.sv",
-    "rtl/solver/hge_pretest.sv",
-    "rtl/solver/hge_recip_seed.sv",
-    "rtl/solver/hge_solver.sv",
-    "rtl/solver/hge_solver_rf.sv",
-    "rtl/top/hge_clock_gate.sv",
-    "rtl/top/hge_regport.sv",
-    "rtl/top/hge_regport_core.sv",
-    "rtl/top/hge_reset_sync.sv",
-    "rtl/top/hge_sync.sv",
-    "rtl/top/zumaia_hge.sv"
+    "build/eco/src/rtl/ctrl/hge_broadcast.sv",
+    "build/eco/src/rtl/ctrl/hge_control.sv",
+    "build/eco/src/rtl/ctrl/hge_core.sv",
+    "build/eco/src/rtl/ctrl/hge_core_regs.sv",
+    "build/eco/src/rtl/ctrl/hge_lane_feed.sv",
+    "build/eco/src/rtl/ctrl/hge_result.sv",
+    "build/eco/src/rtl/ctrl/hge_score_seq.sv",
+    "build/eco/src/rtl/ctrl/hge_stat_counter.sv",
+    "build/eco/src/rtl/front/hge_gather.sv",
+    "build/eco/src/rtl/front/hge_ingest.sv",
+    "build/eco/src/rtl/front/hge_match_bank.sv",
+    "build/eco/src/rtl/front/hge_sampler.sv",
+    "build/eco/src/rtl/front/hge_sched_mem.sv",
+    "build/eco/src/rtl/score/hge_lane.sv",
+    "build/eco/src/rtl/score/hge_tree.sv",
+    "build/eco/src/rtl/solver/hge_f2q.sv",
+    "build/eco/src/rtl/solver/hge_fma.sv",
+    "build/eco/src/rtl/solver/hge_i2f.sv",
+    "build/eco/src/rtl/solver/hge_pretest.sv",
+    "build/eco/src/rtl/solver/hge_recip_seed.sv",
+    "build/eco/src/rtl/solver/hge_solver.sv",
+    "build/eco/src/rtl/solver/hge_solver_rf.sv",
+    "build/eco/src/rtl/top/hge_clock_gate.sv",
+    "build/eco/src/rtl/top/hge_regport.sv",
+    "build/eco/src/rtl/top/hge_regport_core.sv",
+    "build/eco/src/rtl/top/hge_reset_sync.sv",
+    "build/eco/src/rtl/top/hge_sync.sv",
+    "build/eco/src/rtl/top/zumaia_hge.sv"
   ],
   "inc": [],
   "clocks": [
@@ -58,15 +58,15 @@
   "bench": {
     "top": "zumaia_hge_tb",
     "files": [
-      "tb/models/ICGx1_ASAP7_75t_R.sv",
-      "tb/models/fakeram7_256x32.sv",
-      "tb/models/fakeram_256x64.sv",
-      "tb/hge_tb_pkg.sv",
-      "tb/zumaia_hge_tb.sv"
+      "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv",
+      "build/eco/src/tb/models/fakeram7_256x32.sv",
+      "build/eco/src/tb/models/fakeram_256x64.sv",
+      "build/eco/src/tb/hge_tb_pkg.sv",
+      "build/eco/src/tb/zumaia_hge_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -85,7 +85,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/hge.py",
+  "model": "build/eco/src/model/hge.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_256x32"
