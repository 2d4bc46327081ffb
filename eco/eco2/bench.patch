--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,9 +6,9 @@
 default parameters. Results are checked bit-exact against the reference model's vectors in tests/cases, and every run
 ends with the line ``BENCH PASS`` when all its checks hold.
 
-This is the bench of version 2 of the block, whose count beat also carries the stop reason and the number of
-hypotheses. It stands in the patched copy of the sources under build/eco/src, and is built and run from the
-repository root, so it reads its cases from build/eco/src/tests/cases.
+This is the bench of version 3 of the block, whose count beat also carries the stop reason, the number of
+hypotheses and the refined flag. It stands in the patched copy of the sources under build/eco2/src, and is built and
+run from the repository root, so it reads its cases from build/eco2/src/tests/cases.
 
 Files
 -----
@@ -30,8 +30,8 @@
 
 The bench is built and run from the repository root::
 
-    verilator --binary --timing -Wno-fatal --top-module zumaia_hge_tb build/eco/src/rtl/*/*.sv \
-      build/eco/src/tb/models/*.sv build/eco/src/tb/*.sv
+    verilator --binary --timing -Wno-fatal --top-module zumaia_hge_tb build/eco2/src/rtl/*/*.sv \
+      build/eco2/src/tb/models/*.sv build/eco2/src/tb/*.sv
     obj_dir/Vzumaia_hge_tb +test=workload +period_ns=1.0
 
 ``+seed=N`` seeds the bench's own stimulus generator, so a run repeats exactly for the same seed. ``+verbose`` prints
@@ -123,10 +123,11 @@
    * -
      - Every result beat equals the model's word, results arrive in frame order, and none arrives with no result owed.
    * -
-     - The count beat's inlier count (bits 11:0), stop reason (13:12) and hypotheses (31:16) each equal the model's,
-       bits 15:14 are 0 and the reason is never 3. The model's word must agree with its own statistics for the frame,
-       or the run fails as a bench fault. Where a frame's statistics are read after its result has left, STAT_HYPOTHESES
-       must equal the hypotheses that the result carried.
+     - The count beat's inlier count (bits 11:0), stop reason (13:12), refined flag (14) and hypotheses (31:16) each
+       equal the model's, bit 15 is 0 and the reason is never 3. The model's word must agree with its own statistics
+       for the frame (a refined flag needs a refit and a count above 0), or the run fails as a bench fault. Where a
+       frame's statistics are read after its result has left, STAT_HYPOTHESES must equal the hypotheses that the
+       result carried.
    * - DR-3
      - ``result_tlast`` is high on the ninth beat of a result and on no other, so every result has exactly nine beats.
        A beat held by ``result_tready`` low stays on the port unchanged until it is taken.
@@ -150,8 +151,8 @@
        the design draws ahead of a stop. STAT_SCORE_TESTS equals STAT_HYPOTHESES times N (DR-4). Where every rejection
        of a frame is by the pre-test, the rejections take at most 40 solver cycles each.
 
-The small run must see each stop reason (0, 1 and 2) at least once, and every run prints how many count beats carried
-each reason. The regs run reads version 2 in ID_STATUS bits 7:4.
+The small run must see each stop reason (0, 1 and 2) and both values of the refined flag at least once, and every run
+prints how many count beats carried each reason and each flag. The regs run reads version 3 in ID_STATUS bits 7:4.
 
 The workload, small and refits runs also time the stopping rule. Each frame that ends by the rule is sent a second
 time with MAX_DRAWS at the model's draw count, which keeps its result and leaves nothing drawn ahead, while
@@ -198,7 +199,7 @@
        ``FIGURE lane_rate X`` with X = STAT_SCORE_TESTS / (LANES x STAT_SCORE_CYCLES), cross-checked against
        STAT_HYPOTHESES x N (DR-4).
    * - ``+test=small``
-     - small_frames, collinear, identical, corner, pivot_limit, stop_reasons, last_draw, no_draws
+     - small_frames, collinear, identical, corner, pivot_limit, stop_reasons, last_draw, no_draws, refined
      - Frames of 1, 2, 3, 4, 5 and 8 matches, four collinear matches and 2,048 identical ones, which must all end
        estimation (DR-9). The frame of 8 matches scores its hypotheses back to back and finds two new bests, so its
        statistics show a hypothesis lost or scored twice (RC-2). Then a schedule word whose threshold (32) lies past
@@ -206,8 +207,11 @@
        2\ :sup:`-6` that rejects samples at the first and at a later pivot. Then each stop reason with frames of 1, 2
        and 3 matches after estimated frames, the stopping rule met by the hypothesis of the last draw that MAX_DRAWS
        allows (reason 1, also after a new best on that draw) beside a frame that would meet it one draw later
-       (reason 2), and MAX_DRAWS = 0 on frames of 4 and 40 matches (reason 2, no draw). Random gaps in the match
-       stream and random ``result_tready``.
+       (reason 2), and MAX_DRAWS = 0 on frames of 4 and 40 matches (reason 2, no draw). Then the refined flag: four
+       frames whose last new best is a refit (1), each followed by a frame that must clear it (2 matches, four
+       collinear matches with a best count of 0, 1 match, 3 matches), then frames that send 0 after refits: a first
+       refit that fails and a refit best beaten by a later minimal hypothesis, a minimal best after a refit best, and
+       refits that never improve. Random gaps in the match stream and random ``result_tready``.
    * - ``+test=schedule``
      - sched_beyond, sched_last
      - A schedule that grows n beyond N, and a frame that reaches the schedule's last word (DR-9). The schedule is
@@ -227,6 +231,10 @@
      - A frame of more than 2,048 beats: its result, STATUS.OVERRUN set, kept by a write of 0 and cleared by a write
        of 1. Then ``reg_rst_n`` alone after a write that clears OVERRUN and a frame that sets it again, once after an
        even and once after an odd number of accesses: OVERRUN must still read 1, so the reset repeated no access.
+       Then the overrun frame once more with its tail held back until its result has gone: ``match_tready`` must stay
+       high through the discard, take one more beat after the tlast beat and rise again at the fourth ``core_clk``
+       edge after it (Interface, section Match stream). After the next frame, which ends at its tlast beat, it must
+       rise at the edge at which ``result_tvalid`` rises.
    * - ``+test=regs``
      - small_frames
      - Reset values, every RW field with four patterns, RO registers and STATUS ignoring writes, ten RAZ/WI addresses
@@ -234,12 +242,14 @@
        while a core read waits for the core, CTRL.ENABLE holding off a frame and, cleared in mid-frame, stopping none of
        its beats, STATUS.LOADING and RESULT_PENDING, STAT_FRAMES.
    * - ``+test=backpressure +seed=1``
-     - random_a, held_results
+     - random_a, held_results, held_refined
      - ``result_tready`` toggling every cycle while the next frame arrives (DR-3), then held low until the frames
        behind the result have loaded and estimated. Then four frames with ``result_tready`` held low, and released for
        exactly one result at a time: the first result waits while the second frame is estimated, the second waits at
        the port while the third is estimated and the third while the short fourth frame clears the statistics (EC-1).
        The four end by the rule, the draw limit, the rule and no estimation, with different counts and hypotheses.
+       Then four estimated frames whose refined flags alternate 1, 0, 1, 0, held the same way: each result waits at
+       the port while the next frame is estimated and its result, with the opposite flag, waits in the estimator.
    * - ``+test=random +seed=2``
      - random_b
      - Random gaps and random ``result_tready``. Every configuration register is written with random values while each
@@ -295,6 +305,15 @@
 Measured
 --------
 
+On the patched RTL of version 3, every run passes in Verilator in sign-off's bench check of ECO 2's configuration,
+whose twelve runs simulate for 24.2 s together. Four bad copies of that RTL were run through the small and
+backpressure runs in the simulator (``make eco2-bench-broken``). A result stage that sends the flag at its input
+instead of the one taken at the load passes small and fails backpressure at the first three held results of
+held_refined. One that puts the flag on bit 15 fails both at every result with the flag set. A control that keeps
+the flag over a minimal new best fails small at the two frames of refined that end on one, and backpressure at the
+last frame of held_refined. One that keeps it over the start of a frame passes backpressure and fails small at the
+four frames of refined that must clear it. The version 2 RTL fails every run at ID_STATUS.
+
 On the patched RTL of version 2, every run passes in Verilator in sign-off's bench check of the ECO's configuration,
 whose twelve runs simulate for 17.7 s together. The count_max run passes in the simulator in 41 s and ends after
 28,825,845 ``core_clk`` cycles. Three bad copies of the patched RTL were run through the bench: one that answers
@@ -384,11 +403,12 @@
 damaged copy in another folder (``make unit-benches UNIT_DIR=build/unit-bad``) is run as it stands.
 
 The result bench loads 3,000 results into ``hge_result`` with random ``result_tready`` and checks every beat bit for
-bit (EC-2). Each result has its own stop reason (0, 1 and 2 in turn) and a 16-bit hypothesis count, first each bit
-alone and each bit cleared alone, then all ones and random counts, so that a count cut to twelve bits or two
-exchanged bits fail it. Loads offered while the stage is full, and the load inputs between loads, carry other
-values that must not reach the port.
-
-In the patched copy the core, port and result benches run from the copy's root (``make eco-unit-benches``), so that
-the core bench reads the copy's regenerated workload case. The port bench, and the four-state check of
-tests/xcheck (``make eco-xcheck``), expect version 2 in ID_STATUS (EC-3).
+bit (EC-2). Each result has its own stop reason (0, 1 and 2 in turn), refined flag (a pattern of period seven) and
+16-bit hypothesis count, first each bit alone and each bit cleared alone, then all ones and random counts, so that a
+count cut to twelve bits, two exchanged bits or a flag on bit 15 fail it. Loads offered while the stage is full, and
+the load inputs between loads, carry other values that must not reach the port, so a flag sent from the load input
+instead of the one taken at the load fails it too.
+
+In ECO 2's patched copy the core, port and result benches run from the copy's root (``make eco2-unit-benches``), so
+that the core bench reads the copy's regenerated workload case. The port bench, and the four-state check of
+tests/xcheck (``make eco2-xcheck``), expect version 3 in ID_STATUS.
--- a/tb/hge_tb_pkg.sv
+++ b/tb/hge_tb_pkg.sv
@@ -26,8 +26,8 @@
   localparam logic [9:0] STAT_ACCEPT_CYCLES = 10'h01A;
   localparam logic [9:0] SCHEDULE = 10'h100;
 
-  localparam logic [31:0] ID_WORD = 32'h5A48_4720;
-  localparam int VERSION = 2;
+  localparam logic [31:0] ID_WORD = 32'h5A48_4730;
+  localparam int VERSION = 3;
   localparam logic [31:0] CORE_READY = 32'h0000_0001;
   localparam logic [31:0] STATUS_LOADING = 32'h0000_0001;
   localparam logic [31:0] STATUS_ESTIMATING = 32'h0000_0002;
@@ -171,8 +171,8 @@
 
   // fields of the count beat
   function automatic string count_fields(logic [31:0] word);
-    return $sformatf("count %0d, stop reason %0d, hypotheses %0d, bits 15:14 %b", word[11:0], word[13:12],
-                     word[31:16], word[15:14]);
+    return $sformatf("count %0d, stop reason %0d, refined %b, hypotheses %0d, bit 15 %b", word[11:0], word[13:12],
+                     word[14], word[31:16], word[15]);
   endfunction
 
   function automatic string beat_name(int beat);
--- a/tb/zumaia_hge_tb.sv
+++ b/tb/zumaia_hge_tb.sv
@@ -41,7 +41,7 @@
   real reset_ns = RESET_MIN_NS;
   real time_scale = 1.0;
   string test_name = "workload";
-  string case_root = "build/eco/src/tests/cases/";
+  string case_root = "build/eco2/src/tests/cases/";
   int unsigned seed = 1;
   real watchdog_ns = 4.0e6;
   bit verbose = 1'b0;
@@ -328,6 +328,7 @@
   logic [31:0] received_count [0:MAX_RECORDS-1];
   bit received [0:MAX_RECORDS-1];
   int stop_reasons_seen [0:3] = '{0, 0, 0, 0};
+  int flags_seen [0:1] = '{0, 0};
   longint result_start_cycle = 0;
 
   // no beat may enter between the end of a frame and its result
@@ -551,21 +552,26 @@
     end
   endfunction
 
-  // The count beat carries the stop reason and the hypotheses of its own frame, so each field is
-  // held to the model's word on its own, and the model's word to the frame's statistics.
+  // The count beat carries the stop reason, the refined flag and the hypotheses of its own frame, so
+  // each field is held to the model's word on its own, and the model's word to the frame's statistics.
   function automatic void check_count_beat(int record, logic [31:0] expected);
     int statistics;
     if (record < 0 || $isunknown(result_tdata))
       return;
     stop_reasons_seen[result_tdata[13:12]]++;
+    flags_seen[result_tdata[14]]++;
     received_count[record] = result_tdata;
     received[record] = 1'b1;
     check(result_tdata[11:0] === expected[11:0] && result_tdata[13:12] === expected[13:12] &&
           result_tdata[31:16] === expected[31:16],
           $sformatf("case %s frame %0d count beat: %s, model %s", case_name, record, count_fields(result_tdata),
                     count_fields(expected)));
-    check(result_tdata[15:14] === 2'b00 && result_tdata[13:12] !== 2'd3,
-          $sformatf("case %s frame %0d count beat: %s, bits 15:14 must be 0 and reason 3 is never sent", case_name,
+    check(result_tdata[14] === expected[14],
+          $sformatf("case %s frame %0d count beat: refined %b, model %b (%s)", case_name, record, result_tdata[14],
+                    expected[14], expected[14] ? "the last new best came from a refit" :
+                    "the last new best was minimal, or there was none"));
+    check(result_tdata[15] === 1'b0 && result_tdata[13:12] !== 2'd3,
+          $sformatf("case %s frame %0d count beat: %s, bit 15 must be 0 and reason 3 is never sent", case_name,
                     record, count_fields(result_tdata)));
     if (case_has_statistics) begin
       statistics = 8 * record;
@@ -573,6 +579,9 @@
           (expected[13:12] == 2'd0) != (case_statistics[statistics + 6] < 4))
         fail($sformatf("bench fault: case %s frame %0d: model count beat %h against %0d hypotheses and N %0d",
                        case_name, record, expected, case_statistics[statistics], case_statistics[statistics + 6]));
+      if (expected[14] && (case_statistics[statistics + 1] == 0 || expected[11:0] == 12'd0))
+        fail($sformatf("bench fault: case %s frame %0d: model sets the refined flag with %0d refits and count %0d",
+                       case_name, record, case_statistics[statistics + 1], expected[11:0]));
     end
   endfunction
 
@@ -916,6 +925,16 @@
       send_record(record);
   endfunction
 
+  function automatic void send_beats(int record, int first, int count);
+    beat_t beat;
+    for (int index = first; index < first + count && index < record_beats[record]; index++) begin
+      beat.data = case_frames[record_offset[record] + index];
+      beat.last = index == record_tlast[record];
+      beat.record = 16'(record);
+      beat_queue.push_back(beat);
+    end
+  endfunction
+
   function automatic bit traffic_done();
     return beat_queue.size() == 0 && match_tvalid !== 1'b1 && result_queue.size() == 0 && sink_beat == 0 &&
            !discarding && frame_beats == 0 && !disturber_busy;
@@ -1253,9 +1272,12 @@
     run_case_by_frame("stop_reasons", 1'b0, 5.0e5, 1'b1);
     run_case_by_frame("last_draw", 1'b0, 5.0e5, 1'b1);
     run_case_by_frame("no_draws", 1'b0, 5.0e5, 1'b1);
+    run_case_by_frame("refined", 1'b0, 5.0e5, 1'b1);
     check(stops_timed > 0, "small: no stop check was timed");
     for (int reason = 0; reason < 3; reason++)
       check(stop_reasons_seen[reason] > 0, $sformatf("small: no result ended with stop reason %0d", reason));
+    for (int flag = 0; flag < 2; flag++)
+      check(flags_seen[flag] > 0, $sformatf("small: no result was sent with refined %0d", flag));
   endtask
 
   task automatic check_schedule_words(input int count, input string context_text);
@@ -1340,6 +1362,67 @@
     end
     reg_write(STATUS, 32'h8);
     reg_expect(STATUS, 32'h0, "after the final clear");
+    check_overrun_tail(overrun_record, 1.5e6);
+  endtask
+
+  // The tail of the overrun frame is held back until the frame's result has gone, so only the ingest's
+  // hold keeps match_tready low after the tlast beat, and it must rise again at the fourth edge after it.
+  task automatic check_overrun_tail(input int record, input real timeout_ns);
+    int held_from;
+    int normal;
+    longint tlast_edge;
+    bit tready_at [longint];
+    string seen;
+    real started;
+    held_from = MAX_BEATS + 8;
+    if (record_beats[record] <= held_from) begin
+      fail($sformatf("bench fault: case %s frame %0d has no tail beyond beat %0d", case_name, record, held_from));
+      return;
+    end
+    send_beats(record, 0, held_from);
+    started = $realtime;
+    while (beat_queue.size() != 0 || match_tvalid === 1'b1 || result_queue.size() != 0 || sink_beat != 0) begin
+      @(core_sample);
+      if ($realtime - started > timeout_ns * time_scale) begin
+        fail($sformatf("overrun tail: result of frame %0d not received after %0.0f ns", record,
+                       timeout_ns * time_scale));
+        return;
+      end
+    end
+    check(discarding && match_tready === 1'b1,
+          $sformatf("overrun tail: match_tready %b with the result gone and the tail not ended", match_tready));
+
+    // ready level at each edge from the tlast beat on
+    send_beats(record, held_from, record_beats[record] - held_from);
+    tlast_edge = -1;
+    started = $realtime;
+    while (tlast_edge < 0 || core_cycle < tlast_edge + 6) begin
+      @(core_sample);
+      tready_at[core_cycle] = match_tready === 1'b1;
+      if (tlast_edge < 0 && !discarding)
+        tlast_edge = frame_end_cycle;
+      if ($realtime - started > timeout_ns * time_scale) begin
+        fail("overrun tail: the tlast beat was not taken");
+        return;
+      end
+    end
+    seen = "";
+    for (longint edge_index = tlast_edge + 1; edge_index <= tlast_edge + 6; edge_index++)
+      seen = {seen, tready_at[edge_index] ? "1" : "0"};
+    check(seen == "100011",
+          $sformatf("overrun tail: match_tready at the six edges after the tlast beat (edge %0d) was %s, expected %s",
+                    tlast_edge, seen, "100011, since with the result gone it rises again at the fourth edge"));
+    $display("overrun tail: tlast beat at edge %0d, match_tready %s at the six edges after it", tlast_edge, seen);
+    wait_traffic(timeout_ns, "overrun tail");
+
+    // a frame that ends at its tlast beat lets beats in again with its result
+    normal = record_with_beats(4, MAX_BEATS - 1);
+    result_start_cycle = -1;
+    send_record(normal);
+    wait_traffic(timeout_ns, "frame after the overrun tail");
+    check(tready_rise_cycle == later(frame_end_cycle + 5, result_start_cycle),
+          $sformatf("frame %0d: match_tready high from edge %0d, expected %0d with its result (tlast beat at edge %0d)",
+                    normal, tready_rise_cycle, later(frame_end_cycle + 5, result_start_cycle), frame_end_cycle));
   endtask
 
   task automatic test_regs();
@@ -1480,6 +1563,7 @@
     sink_mode = SINK_TOGGLE;
     wait_traffic(1.0e6, "random_a with the result held");
     test_held_results();
+    test_held_flags();
   endtask
 
   // lets exactly one result leave and holds the next at the port
@@ -1542,6 +1626,43 @@
       check(received[result], $sformatf("held_results: no count beat for frame %0d", result));
   endtask
 
+  // Each result waits at the port while the next frame, whose flag is the opposite, is estimated and
+  // its own result waits in the estimator, so the flag at the result unit's input is the other one.
+  task automatic test_held_flags();
+    int closed;
+    int received_before;
+    logic held_flag;
+    logic next_flag;
+    load_case("held_refined");
+    configure_case();
+    sink_mode = SINK_HOLD;
+    closed = frames_closed;
+    received_before = results_received;
+    send_all_records();
+    for (int held = 0; held + 1 < record_count; held++) begin
+      held_flag = case_expected[9 * held + 8][14];
+      next_flag = case_expected[9 * (held + 1) + 8][14];
+      if (held_flag === next_flag)
+        fail($sformatf("bench fault: held_refined frames %0d and %0d carry the same flag", held, held + 1));
+      wait (frames_closed == closed + held + 2);
+      wait_estimated(held + 1);
+      check(results_received == received_before + held && result_tvalid === 1'b1,
+            $sformatf("held_refined: %0d results left, result_tvalid %b, while frame %0d was held", results_received -
+                      received_before, result_tvalid, held));
+      check(frames_closed == closed + held + 2,
+            $sformatf("held_refined: %0d frames loaded behind two waiting results", frames_closed - closed));
+      $display("held_refined: result %0d (refined %b) waited while frame %0d (refined %b) was estimated", held,
+               held_flag, held + 1, next_flag);
+      release_one_result();
+    end
+    sink_mode = SINK_TOGGLE;
+    wait_traffic(1.0e6, "held_refined");
+    for (int result = 0; result < record_count; result++)
+      check(received[result] && received_count[result][14] === case_expected[9 * result + 8][14],
+            $sformatf("held_refined: frame %0d count beat %s, model refined %b", result,
+                      count_fields(received_count[result]), case_expected[9 * result + 8][14]));
+  endtask
+
   // one frame of 65,535 hypotheses, outside the runs of sign-off
   task automatic test_count_max();
     logic [31:0] word;
@@ -1981,6 +2102,7 @@
              test_name, frames_closed, results_received, acks_seen, checks, core_cycle);
     $display("test %s: count beats with stop reason 0: %0d, 1: %0d, 2: %0d", test_name, stop_reasons_seen[0],
              stop_reasons_seen[1], stop_reasons_seen[2]);
+    $display("test %s: count beats with refined 0: %0d, 1: %0d", test_name, flags_seen[0], flags_seen[1]);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
--- a/tests/unit/port/port_tb.sv
+++ b/tests/unit/port/port_tb.sv
@@ -1,6 +1,6 @@
 module port_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A484720;
+  localparam logic [31:0] ID_VALUE = 32'h5A484730;
   localparam int STUB_WORDS = 16;
   localparam real RESET_NS = 20.0;
 
--- a/tests/unit/result/tb_result.sv
+++ b/tests/unit/result/tb_result.sv
@@ -12,6 +12,7 @@
   logic [11:0]  load_count = '0;
   logic [1:0]   load_reason = '0;
   logic [15:0]  load_hyps = '0;
+  logic         load_refined = 1'b0;
   logic         free;
   logic         busy;
   logic         frame_sent;
@@ -32,6 +33,7 @@
     .load_count    (load_count),
     .load_reason   (load_reason),
     .load_hyps     (load_hyps),
+    .load_refined  (load_refined),
     .free          (free),
     .busy          (busy),
     .frame_sent    (frame_sent),
@@ -46,6 +48,7 @@
   int results = 0;
   int beats = 0;
   int reasons [0:2] = '{0, 0, 0};
+  int flags [0:1] = '{0, 0};
   logic [15:0] hyps_ones = '0;
   logic [15:0] hyps_zeros = '0;
 
@@ -69,8 +72,14 @@
     return {code[15], 8'(127 + top - 13), 23'((32'(magnitude) << (23 - top)) & 32'h007F_FFFF)};
   endfunction
 
-  function automatic logic [31:0] count_beat(logic [11:0] count, logic [1:0] reason, logic [15:0] hyps);
-    return {hyps, 2'b00, reason, count};
+  function automatic logic [31:0] count_beat(logic [11:0] count, logic [1:0] reason, logic refined,
+                                             logic [15:0] hyps);
+    return {hyps, 1'b0, refined, reason, count};
+  endfunction
+
+  // flags: a period of seven against the reason's three, so every pair of values occurs
+  function automatic logic refined_pattern(int index);
+    return index % 7 < 3 ? 1'b1 : (index % 7 == 3 ? 1'b0 : 1'($urandom));
   endfunction
 
   // hypothesis counts: single bits and their complements first, so each bit is seen alone, then random
@@ -121,6 +130,7 @@
         load_count = 12'($urandom);
         load_reason = 2'($urandom);
         load_hyps = 16'($urandom);
+        load_refined = 1'($urandom);
         load = !free && $urandom_range(0, 1) == 1;
       end
       load = 1'b0;
@@ -129,6 +139,7 @@
         #0.1;
         load_hyps = ~load_hyps;
         load_reason = ~load_reason;
+        load_refined = ~load_refined;
         load = $urandom_range(0, 3) == 0;
       end
       for (int slot = 0; slot < 8; slot++)
@@ -138,10 +149,12 @@
       load_count = index % 5 == 0 ? 12'hFFF : 12'($urandom);
       load_reason = 2'(index % 3);
       load_hyps = hyps_pattern(index);
+      load_refined = refined_pattern(index);
       for (int slot = 0; slot < 8; slot++)
         expected.push_back(code_word(coef[16 * slot +: 16]));
-      expected.push_back(count_beat(load_count, load_reason, load_hyps));
+      expected.push_back(count_beat(load_count, load_reason, load_refined, load_hyps));
       reasons[index % 3]++;
+      flags[load_refined]++;
       hyps_ones |= load_hyps;
       hyps_zeros |= ~load_hyps;
       loads++;
@@ -150,6 +163,7 @@
       load = 1'b0;
       load_hyps = ~load_hyps;
       load_reason = 2'(~load_reason);
+      load_refined = ~load_refined;
       load_count = ~load_count;
     end
   end
@@ -175,9 +189,10 @@
           want = expected.pop_front();
           if (result_tdata !== want) begin
             if (beats % 9 == 8)
-              fail($sformatf("result %0d count beat %h: count %0d reason %0d hypotheses %h bits 15:14 %b, expected %h (count %0d reason %0d hypotheses %h)",
-                             results, result_tdata, result_tdata[11:0], result_tdata[13:12], result_tdata[31:16],
-                             result_tdata[15:14], want, want[11:0], want[13:12], want[31:16]));
+              fail($sformatf("result %0d count beat %h: count %0d reason %0d refined %b hypotheses %h bit 15 %b, expected %h (count %0d reason %0d refined %b hypotheses %h)",
+                             results, result_tdata, result_tdata[11:0], result_tdata[13:12], result_tdata[14],
+                             result_tdata[31:16], result_tdata[15], want, want[11:0], want[13:12], want[14],
+                             want[31:16]));
             else
               fail($sformatf("result %0d beat %0d: %h, expected %h", results, beats % 9, result_tdata, want));
           end
@@ -212,10 +227,11 @@
       @(posedge clk);
     if (expected.size() != 0)
       fail($sformatf("%0d beats never sent", expected.size()));
-    if (hyps_ones !== 16'hFFFF || hyps_zeros !== 16'hFFFF || reasons[0] == 0 || reasons[1] == 0 || reasons[2] == 0)
-      fail("bench fault: a hypothesis bit or a reason was never loaded");
-    $display("result: %0d results, %0d beats, reasons %0d/%0d/%0d", results, beats, reasons[0], reasons[1],
-             reasons[2]);
+    if (hyps_ones !== 16'hFFFF || hyps_zeros !== 16'hFFFF || reasons[0] == 0 || reasons[1] == 0 || reasons[2] == 0 ||
+        flags[0] == 0 || flags[1] == 0)
+      fail("bench fault: a hypothesis bit, a reason or a flag value was never loaded");
+    $display("result: %0d results, %0d beats, reasons %0d/%0d/%0d, refined %0d/%0d", results, beats, reasons[0],
+             reasons[1], reasons[2], flags[0], flags[1]);
     if (errors == 0) begin
       $display("TEST PASS");
       $finish;
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -183,7 +183,7 @@
     #(IDLE_NS);
 
     read_register(10'h000, data);
-    if (data[31:4] !== 28'h5A48472) begin
+    if (data[31:4] !== 28'h5A48473) begin
       fail($sformatf("ID_STATUS reads %h", data));
     end
     read_register(10'h001, data);
--- a/design.json
+++ b/design.json
@@ -1,34 +1,34 @@
 {
   "top": "zumaia_hge",
   "files": [
-    "build/eco/src/rtl/ctrl/hge_broadcast.sv",
-    "build/eco/src/rtl/ctrl/hge_control.sv",
-    "build/eco/src/rtl/ctrl/hge_core.sv",
-    "build/eco/src/rtl/ctrl/hge_core_regs.sv",
-    "build/eco/src/rtl/ctrl/hge_lane_feed.sv",
-    "build/eco/src/rtl/ctrl/hge_result.sv",
-    "build/eco/src/rtl/ctrl/hge_score_seq.sv",
-    "build/eco/src/rtl/ctrl/hge_stat_counter.sv",
-    "build/eco/src/rtl/front/hge_gather.sv",
-    "build/eco/src/rtl/front/hge_ingest.sv",
-    "build/eco/src/rtl/front/hge_match_bank.sv",
-    "build/eco/src/rtl/front/hge_sampler.sv",
-    "build/eco/src/rtl/front/hge_sched_mem.sv",
-    "build/eco/src/rtl/score/hge_lane.sv",
-    "build/eco/src/rtl/score/hge_tree.sv",
-    "build/eco/src/rtl/solver/hge_f2q.sv",
-    "build/eco/src/rtl/solver/hge_fma.sv",
-    "build/eco/src/rtl/solver/hge_i2f.sv",
-    "build/eco/src/rtl/solver/hge_pretest.sv",
-    "build/eco/src/rtl/solver/hge_recip_seed.sv",
-    "build/eco/src/rtl/solver/hge_solver.sv",
-    "build/eco/src/rtl/solver/hge_solver_rf.sv",
-    "build/eco/src/rtl/top/hge_clock_gate.sv",
-    "build/eco/src/rtl/top/hge_regport.sv",
-    "build/eco/src/rtl/top/hge_regport_core.sv",
-    "build/eco/src/rtl/top/hge_reset_sync.sv",
-    "build/eco/src/rtl/top/hge_sync.sv",
-    "build/eco/src/rtl/top/zumaia_hge.sv"
+    "build/eco2/src/rtl/ctrl/hge_broadcast.sv",
+    "build/eco2/src/rtl/ctrl/hge_control.sv",
+    "build/eco2/src/rtl/ctrl/hge_core.sv",
+    "build/eco2/src/rtl/ctrl/hge_core_regs.sv",
+    "build/eco2/src/rtl/ctrl/hge_lane_feed.sv",
+    "build/eco2/src/rtl/ctrl/hge_result.sv",
+    "build/eco2/src/rtl/ctrl/hge_score_seq.sv",
+    "build/eco2/src/rtl/ctrl/hge_stat_counter.sv",
+    "build/eco2/src/rtl/front/hge_gather.sv",
+    "build/eco2/src/rtl/front/hge_ingest.sv",
+    "build/eco2/src/rtl/front/hge_match_bank.sv",
+    "build/eco2/src/rtl/front/hge_sampler.sv",
+    "build/eco2/src/rtl/front/hge_sched_mem.sv",
+    "build/eco2/src/rtl/score/hge_lane.sv",
+    "build/eco2/src/rtl/score/hge_tree.sv",
+    "build/eco2/src/rtl/solver/hge_f2q.sv",
+    "build/eco2/src/rtl/solver/hge_fma.sv",
+    "build/eco2/src/rtl/solver/hge_i2f.sv",
+    "build/eco2/src/rtl/solver/hge_pretest.sv",
+    "build/eco2/src/rtl/solver/hge_recip_seed.sv",
+    "build/eco2/src/rtl/solver/hge_solver.sv",
+    "build/eco2/src/rtl/solver/hge_solver_rf.sv",
+    "build/eco2/src/rtl/top/hge_clock_gate.sv",
+    "build/eco2/src/rtl/top/hge_regport.sv",
+    "build/eco2/src/rtl/top/hge_regport_core.sv",
+    "build/eco2/src/rtl/top/hge_reset_sync.sv",
+    "build/eco2/src/rtl/top/hge_sync.sv",
+    "build/eco2/src/rtl/top/zumaia_hge.sv"
   ],
   "inc": [],
   "clocks": [
@@ -58,15 +58,15 @@
   "bench": {
     "top": "zumaia_hge_tb",
     "files": [
-      "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv",
-      "build/eco/src/tb/models/fakeram7_256x32.sv",
-      "build/eco/src/tb/models/fakeram_256x64.sv",
-      "build/eco/src/tb/hge_tb_pkg.sv",
-      "build/eco/src/tb/zumaia_hge_tb.sv"
+      "build/eco2/src/tb/models/ICGx1_ASAP7_75t_R.sv",
+      "build/eco2/src/tb/models/fakeram7_256x32.sv",
+      "build/eco2/src/tb/models/fakeram_256x64.sv",
+      "build/eco2/src/tb/hge_tb_pkg.sv",
+      "build/eco2/src/tb/zumaia_hge_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/eco2/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -85,7 +85,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco/src/model/hge.py",
+  "model": "build/eco2/src/model/hge.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_256x32"
