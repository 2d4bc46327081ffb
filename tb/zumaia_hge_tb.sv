`timescale 1ns/1ps

module zumaia_hge_tb;

  import hge_tb_pkg::*;

  // must follow the defaults of zumaia_hge, which the bench never overrides
  localparam int LANES = 3;
  localparam int SCAN_CHAINS = 40;

  localparam int MAX_BEATS = 2048;
  localparam int FRAME_WORDS = 16384;
  localparam int MAX_RECORDS = 8192;
  localparam int RESULT_WORDS = 9 * MAX_RECORDS;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real RESET_MIN_NS = 20.0;
  localparam int RESET_MIN_EDGES = 5;
  // above every setup, hold, recovery and removal time of the kit's flops at the slow corner (at most 107 ps);
  // a release or a crossing closer to an edge than this may take one edge more
  localparam real EDGE_MARGIN = 0.12;
  localparam int EDGE_HISTORY = 4096;
  localparam real ACCESS_TIMEOUT_NS = 20000.0;
  localparam int WINDOW_SLACK = 16;
  localparam int STOP_TO_RESULT = 4;
  localparam int ENABLE_TO_BEAT = 6;
  // a new best reaches its check only after a refit pass and a refit solve of 378 cycles
  localparam int REFIT_MARGIN = 200;

  typedef enum int {SINK_READY, SINK_RANDOM, SINK_TOGGLE, SINK_HOLD} sink_mode_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [15:0] record;
  } beat_t;

  real core_period = 1.0;
  real core_phase = 0.5;
  real reg_period = 4.0;
  real reg_phase = 1.37;
  real reset_ns = RESET_MIN_NS;
  real time_scale = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 4.0e6;
  bit verbose = 1'b0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic [63:0] match_tdata = '0;
  logic match_tvalid = 1'b0;
  logic match_tlast = 1'b0;
  logic match_tready;
  logic [31:0] result_tdata;
  logic result_tvalid;
  logic result_tlast;
  logic result_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  zumaia_hge dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .match_tdata(match_tdata),
    .match_tvalid(match_tvalid),
    .match_tlast(match_tlast),
    .match_tready(match_tready),
    .result_tdata(result_tdata),
    .result_tvalid(result_tvalid),
    .result_tlast(result_tlast),
    .result_tready(result_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reset history
  real core_reset_start = 0.0;
  real core_reset_end = -1.0;
  real core_release_time = RESET_MIN_NS;
  real reg_reset_start = 0.0;
  real reg_reset_end = -1.0;
  // first core_clk edge after each release
  longint core_release_edge = 0;
  longint reg_release_edge = 0;

  // clocks
  // Outputs are sampled SAMPLE_LEAD before each rising edge and inputs change on the falling edge,
  // so the bench never races the design, also on netlists without delays.
  event core_sample;
  event reg_sample;
  logic clocks_set = 1'b0;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  // core_clk history, for counting edges across a stop
  real core_edge_times [0:EDGE_HISTORY-1];
  longint core_edges_risen = 0;
  real core_last_rise = -1.0e9;
  real core_next_rise = 0.0;
  logic core_clk_hold = 1'b0;
  logic core_clk_stopped = 1'b0;
  real core_restart_time = 0.0;

  function automatic bit clear_of_reg_edges(real time_ns);
    real offset;
    offset = time_ns - reg_phase - reg_period * $floor((time_ns - reg_phase) / reg_period);
    return offset >= EDGE_MARGIN && offset <= reg_period - EDGE_MARGIN;
  endfunction

  function automatic bit clear_of_edges(real time_ns);
    return clear_of_reg_edges(time_ns) && time_ns - core_last_rise >= EDGE_MARGIN &&
           core_next_rise - time_ns >= EDGE_MARGIN;
  endfunction

  initial begin : core_clock
    real rise;
    wait (clocks_set);
    rise = core_phase;
    core_next_rise = rise;
    forever begin
      #(rise - SAMPLE_LEAD - $realtime);
      core_cycle++;
      ->core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      core_edges_risen = core_cycle;
      if (core_reset_end > core_last_rise)
        core_release_edge = core_cycle;
      if (reg_reset_end > core_last_rise)
        reg_release_edge = core_cycle;
      core_last_rise = $realtime;
      core_next_rise = $realtime + core_period;
      core_edge_times[core_cycle % EDGE_HISTORY] = $realtime;
      if (!clear_of_reg_edges($realtime))
        fail($sformatf("bench fault: core_clk edge at %0.3f ns within %0.2f ns of a reg_clk edge", $realtime,
                       EDGE_MARGIN));
      #(core_period / 2.0);
      core_clk = 1'b0;
      rise = $realtime + core_period / 2.0;
      if (core_clk_hold) begin
        core_clk_stopped = 1'b1;
        core_next_rise = 1.0e30;
        wait (!core_clk_hold);
        rise = core_restart_time;
        core_next_rise = rise;
        core_clk_stopped = 1'b0;
      end
    end
  end

  initial begin : reg_clock
    real rise;
    wait (clocks_set);
    rise = reg_phase;
    forever begin
      #(rise - SAMPLE_LEAD - $realtime);
      reg_cycle++;
      ->reg_sample;
      #(SAMPLE_LEAD);
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      rise += reg_period;
    end
  end

  // core_clk stays low from its next falling edge
  task automatic stop_core_clk();
    core_clk_hold = 1'b1;
    wait (core_clk_stopped);
  endtask

  task automatic start_core_clk(input real first_edge);
    if (first_edge - SAMPLE_LEAD < $realtime)
      fail($sformatf("bench fault: core_clk restart at %0.3f ns is in the past", first_edge));
    core_restart_time = first_edge;
    core_clk_hold = 1'b0;
  endtask

  // edges are numbered from 1, as core_cycle and reg_cycle count them at the sample before each
  function automatic real reg_edge_time(longint number);
    return reg_phase + real'(number - 1) * reg_period;
  endfunction

  function automatic longint reg_edge_after(real time_ns);
    return longint'($floor((time_ns - reg_phase) / reg_period)) + 2;
  endfunction

  function automatic real core_edge_time(longint number);
    if (number > core_edges_risen || core_edges_risen - number >= EDGE_HISTORY) begin
      fail($sformatf("bench fault: core_clk edge %0d is not in the history (edge %0d risen)", number,
                     core_edges_risen));
      return 0.0;
    end
    return core_edge_times[number % EDGE_HISTORY];
  endfunction

  // first core_clk edge later than the time, found in the history because core_clk may have stopped;
  // -1 for a time before the history
  function automatic longint core_edge_after(real time_ns);
    longint number;
    if (core_edges_risen == 0 || time_ns >= core_last_rise)
      return core_edges_risen + 1;
    number = core_edges_risen;
    while (number > 1 && core_edges_risen - number < EDGE_HISTORY - 1 &&
           core_edge_times[(number - 1) % EDGE_HISTORY] > time_ns)
      number--;
    if (number > 1 && core_edges_risen - number >= EDGE_HISTORY - 1)
      return -1;
    return number;
  endfunction

  function automatic longint later(longint first, longint second);
    return first > second ? first : second;
  endfunction

  // judged afterwards from the history, since core_clk may have been stopped at the time
  // moves a release on in 50 ps steps until it is clear of the reg_clk edges and, while core_clk runs, of its edges
  function automatic real clear_release_time(real time_ns);
    real core_offset;
    for (int step = 0; step < 100; step++) begin
      core_offset = time_ns - core_last_rise - core_period * $floor((time_ns - core_last_rise) / core_period);
      if (clear_of_reg_edges(time_ns) &&
          (core_clk_hold || (core_offset >= EDGE_MARGIN && core_offset <= core_period - EDGE_MARGIN)))
        break;
      time_ns += SAMPLE_LEAD;
    end
    return time_ns;
  endfunction

  // moves a restart on in 50 ps steps until the next hundred core_clk edges are clear of the reg_clk edges
  function automatic real clear_restart_time(real time_ns);
    bit clear;
    for (int step = 0; step < 100; step++) begin
      clear = 1'b1;
      for (int edge_index = 0; edge_index < 100 && clear; edge_index++)
        clear = clear_of_reg_edges(time_ns + real'(edge_index) * core_period);
      if (clear)
        break;
      time_ns += SAMPLE_LEAD;
    end
    return time_ns;
  endfunction

  function automatic bit release_clear(real time_ns);
    longint next_edge;
    next_edge = core_edge_after(time_ns);
    if (!clear_of_reg_edges(time_ns))
      return 1'b0;
    if (next_edge > 1 && next_edge - 1 <= core_edges_risen && time_ns - core_edge_time(next_edge - 1) < EDGE_MARGIN)
      return 1'b0;
    return next_edge < 1 || next_edge > core_edges_risen || core_edge_time(next_edge) - time_ns >= EDGE_MARGIN;
  endfunction

  function automatic bit core_reset_at(real time_ns);
    return time_ns >= core_reset_start && (core_reset_end < core_reset_start || time_ns < core_reset_end);
  endfunction

  function automatic bit reset_recent(real window_ns);
    return !core_rst_n || !reg_rst_n || $realtime - core_reset_start < window_ns ||
           $realtime - reg_reset_start < window_ns;
  endfunction

  // case data
  string case_name = "";
  logic [31:0] case_config [0:15];
  logic [31:0] case_schedule [0:255];
  logic [63:0] case_frames [0:FRAME_WORDS-1];
  logic [31:0] case_expected [0:RESULT_WORDS-1];
  logic [31:0] case_statistics [0:8*MAX_RECORDS-1];
  bit case_has_statistics = 1'b0;
  int record_offset [0:MAX_RECORDS-1];
  int record_beats [0:MAX_RECORDS-1];
  int record_tlast [0:MAX_RECORDS-1];
  int record_result [0:MAX_RECORDS-1];
  int record_count = 0;

  // register shadow
  logic [31:0] config_shadow [0:15];
  logic [31:0] schedule_shadow [0:255];
  bit schedule_known [0:255];

  // match source
  beat_t beat_queue [$];
  beat_t current_beat;
  logic current_stale = 1'b1;
  logic source_paused = 1'b0;
  logic pause_at_first_beat = 1'b0;
  longint first_beat_cycle = -1;
  int source_gap_percent = 0;
  int frame_beats = 0;
  logic discarding = 1'b0;
  longint beats_accepted = 0;
  int frames_closed = 0;
  int overruns_seen = 0;
  longint frame_end_cycle = 0;
  event frame_finished;

  // result sink
  sink_mode_t sink_mode = SINK_READY;
  int sink_ready_percent = 100;
  int result_queue [$];
  int sink_beat = 0;
  int results_received = 0;
  int results_since_reset = 0;
  logic sink_stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  longint result_start_cycle = 0;

  // no beat may enter between the end of a frame and its result
  logic window_open = 1'b0;
  longint window_first_accept = -1;
  longint window_start = 0;
  int window_record = 0;

  // register port host
  logic reg_port_busy = 1'b0;
  logic [9:0] access_address = '0;
  real ack_seen_time = 0.0;
  int unsigned acks_seen = 0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  longint access_request_edge = 0;
  longint ack_rise_edge = 0;

  // configuration written during estimation
  logic disturb_enable = 1'b0;
  logic schedule_rewrite_enable = 1'b0;
  logic disturber_busy = 1'b0;
  int disturbances = 0;

  // figures
  real rate_tests = 0.0;
  real rate_cycles = 0.0;

  initial begin
    foreach (config_shadow[i])
      config_shadow[i] = reset_value(10'(i));
    foreach (schedule_shadow[i]) begin
      schedule_shadow[i] = '0;
      schedule_known[i] = 1'b0;
    end
    current_beat = '0;
  end

  always @(negedge core_rst_n) begin
    core_reset_start = $realtime;
    result_queue.delete();
    sink_beat = 0;
    sink_stalled = 1'b0;
    window_open = 1'b0;
    beat_queue.delete();
    current_stale = 1'b1;
    frame_beats = 0;
    discarding = 1'b0;
    results_since_reset = 0;
    foreach (config_shadow[i])
      config_shadow[i] = reset_value(10'(i));
  end

  always @(posedge core_rst_n)
    core_reset_end = $realtime;

  always @(negedge reg_rst_n)
    reg_reset_start = $realtime;

  always @(posedge reg_rst_n)
    reg_reset_end = $realtime;

  // core-side port monitor
  // outputs are judged from the first edge, by which the asynchronous reset has acted
  longint tready_rise_cycle = 0;
  int tready_low_in_reg_reset = 0;
  logic tready_before = 1'b0;

  always @(core_sample) begin
    if (match_tready === 1'b1 && !tready_before)
      tready_rise_cycle = core_cycle;
    tready_before = match_tready === 1'b1;
    if (!reg_rst_n && core_rst_n && match_tready !== 1'b1)
      tready_low_in_reg_reset++;
    if (core_cycle < 2) begin
      // no judgement before the first edge
    end else if (!core_rst_n) begin
      if (match_tready !== 1'b0)
        fail("match_tready is not low during core reset");
      if (result_tvalid !== 1'b0)
        fail("result_tvalid is not low during core reset");
    end else if ($isunknown({match_tready, result_tvalid, result_tlast})) begin
      fail($sformatf("core control output unknown after reset: match_tready %b result_tvalid %b result_tlast %b",
                     match_tready, result_tvalid, result_tlast));
    end
  end

  // register-port monitor
  always @(reg_sample) begin
    if (reg_cycle < 2) begin
      // no judgement before the first edge
    end else if (!reg_rst_n) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is not low during register-port reset");
    end else begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (reg_ack === 1'b1 && !ack_before) begin
        acks_seen++;
        ack_rise_edge = reg_cycle - 1;
        if (!req_before)
          fail($sformatf("reg_ack rose without a request (last address %s)", register_name(access_address)));
        if (is_core_register(access_address) && core_reset_at($realtime + SAMPLE_LEAD - reg_period))
          fail($sformatf("reg_ack rose for %s while the core was in reset (reset %0.2f to %0.2f ns)",
                         register_name(access_address), core_reset_start, core_reset_end));
      end
      if (reg_ack === 1'b0 && ack_before && req_before && !reset_recent(3.0 * reg_period))
        fail("reg_ack fell while reg_req was still high");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req;
  end

  // match source
  function automatic void finish_frame(int record);
    frame_end_cycle = core_cycle;
    if (result_queue.size() == 1 && sink_beat == 0 && result_tvalid !== 1'b1) begin
      window_open = 1'b1;
      window_first_accept = -1;
      window_start = core_cycle;
      window_record = record;
    end
    ->frame_finished;
  endfunction

  function automatic void accept_beat(beat_t beat);
    if (verbose && frame_beats == 0)
      $display("%0.1f ns: first beat of frame %0d taken%s", $realtime, beat.record, discarding ? " (discard)" : "");
    if (verbose && (beat.last || frame_beats == MAX_BEATS - 1))
      $display("%0.1f ns: beat %0d of frame %0d taken, tlast %b", $realtime, frame_beats, beat.record, beat.last);
    beats_accepted++;
    // the skid register may take one beat in the cycle after the frame's last one
    if (window_open && window_first_accept < 0 && core_cycle > window_start + 1)
      window_first_accept = core_cycle;
    frame_beats++;
    if (discarding) begin
      if (beat.last) begin
        discarding = 1'b0;
        frame_beats = 0;
        finish_frame(int'(beat.record));
      end
    end else if (beat.last || frame_beats == MAX_BEATS) begin
      frame_beats = 0;
      frames_closed++;
      result_queue.push_back(record_result[int'(beat.record)]);
      if (beat.last) begin
        finish_frame(int'(beat.record));
      end else begin
        discarding = 1'b1;
        overruns_seen++;
      end
    end
  endfunction

  initial begin : match_source
    logic taken;
    forever begin
      @(core_sample);
      taken = 1'b0;
      if (match_tvalid && match_tready === 1'b1) begin
        if (!core_rst_n || current_stale)
          fail("match beat accepted during core reset");
        else
          accept_beat(current_beat);
        taken = 1'b1;
        if (first_beat_cycle < 0)
          first_beat_cycle = core_cycle;
        if (pause_at_first_beat) begin
          source_paused = 1'b1;
          pause_at_first_beat = 1'b0;
        end
      end
      @(negedge core_clk);
      if (!core_rst_n && core_release_time > $realtime + core_period / 2.0) begin
        // keep offering junk while the core is in reset, so a beat taken then shows
        current_stale = 1'b1;
        match_tvalid = 1'b1;
        match_tdata = {random_word(), random_word()};
        match_tlast = 1'(random_word());
      end else if (taken || !match_tvalid || current_stale) begin
        if (beat_queue.size() > 0 && !source_paused && !chance(source_gap_percent)) begin
          current_beat = beat_queue.pop_front();
          current_stale = 1'b0;
          match_tvalid = 1'b1;
          match_tdata = current_beat.data;
          match_tlast = current_beat.last;
        end else begin
          current_stale = 1'b0;
          match_tvalid = 1'b0;
          match_tdata = {random_word(), random_word()};
          match_tlast = 1'(random_word());
        end
      end
    end
  end

  // result sink
  function automatic void take_result_beat();
    int record;
    logic [31:0] expected;
    if (result_queue.size() == 0) begin
      fail($sformatf("result beat %h (tlast %b) arrived with no result pending", result_tdata, result_tlast));
      return;
    end
    record = result_queue[0];
    expected = record >= 0 ? case_expected[9 * record + sink_beat] : 'x;
    check(result_tdata === expected,
          $sformatf("case %s frame %0d result %s: expected %h, seen %h", case_name, record, beat_name(sink_beat),
                    expected, result_tdata));
    check(result_tlast === (sink_beat == 8),
          $sformatf("case %s frame %0d result %s: result_tlast %b", case_name, record, beat_name(sink_beat),
                    result_tlast));
    sink_beat++;
    if (sink_beat == 9) begin
      sink_beat = 0;
      void'(result_queue.pop_front());
      results_received++;
      results_since_reset++;
    end
  endfunction

  initial begin : result_sink
    forever begin
      @(core_sample);
      if (core_rst_n) begin
        if (sink_stalled) begin
          if (result_tvalid !== 1'b1)
            fail("result_tvalid fell before its beat was taken");
          else if (result_tdata !== stalled_data || result_tlast !== stalled_last)
            fail($sformatf("result beat changed while stalled: %h/%b became %h/%b", stalled_data, stalled_last,
                           result_tdata, result_tlast));
        end
        if (verbose && result_tvalid === 1'b1 && sink_beat == 0 && !sink_stalled)
          $display("%0.1f ns: result presented", $realtime);
        if (result_tvalid === 1'b1 && sink_beat == 0 && !sink_stalled && result_start_cycle < 0)
          result_start_cycle = core_cycle;
        if (window_open && result_tvalid === 1'b1) begin
          window_open = 1'b0;
          if (window_first_accept >= 0 && core_cycle - window_first_accept > longint'(WINDOW_SLACK))
            fail($sformatf("a match beat was taken %0d cycles before the result of frame %0d appeared",
                           core_cycle - window_first_accept, window_record));
        end
        if (result_tvalid === 1'b1 && result_tready)
          take_result_beat();
        sink_stalled = result_tvalid === 1'b1 && !result_tready;
        stalled_data = result_tdata;
        stalled_last = result_tlast;
      end
      @(negedge core_clk);
      case (sink_mode)
        SINK_READY: result_tready = 1'b1;
        SINK_RANDOM: result_tready = chance(sink_ready_percent);
        SINK_TOGGLE: result_tready = !result_tready;
        default: result_tready = 1'b0;
      endcase
    end
  end

  // watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns * time_scale) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns (%0d results pending, %0d beats queued)",
                       test_name, watchdog_ns * time_scale, result_queue.size(), beat_queue.size()));
        $fatal(1, "BENCH FAIL: watchdog");
      end
    end
  end

  // register port host
  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0);
    real started;
    if (!immediate) begin
      @(negedge reg_clk);
      while (reg_port_busy)
        @(negedge reg_clk);
    end else if (reg_port_busy) begin
      fail("bench fault: register accesses overlap");
    end
    reg_port_busy = 1'b1;
    access_address = address;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    started = $realtime;
    read_data = 'x;
    access_request_edge = -1;
    forever begin
      @(reg_sample);
      if (access_request_edge < 0)
        access_request_edge = reg_cycle;
      if (reg_ack === 1'b1)
        break;
      if ($realtime - started > ACCESS_TIMEOUT_NS * time_scale) begin
        fail($sformatf("no reg_ack for %s of %s", write ? "a write" : "a read", register_name(address)));
        break;
      end
    end
    read_data = reg_rdata;
    ack_seen_time = $realtime;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'(random_word());
    reg_addr = 10'(random_word());
    reg_wdata = random_word();
    started = $realtime;
    forever begin
      @(reg_sample);
      if (reg_ack !== 1'b1)
        break;
      if ($realtime - started > ACCESS_TIMEOUT_NS * time_scale) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end
    if (write && (is_config(address) || address == CTRL))
      config_shadow[address[3:0]] = data & write_mask(address);
    if (write && is_schedule(address)) begin
      schedule_shadow[address[7:0]] = data;
      schedule_known[address[7:0]] = 1'b1;
    end
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string context_text = "");
    logic [31:0] seen;
    reg_read(address, seen);
    check(seen === expected,
          $sformatf("%s read %h, expected %h %s", register_name(address), seen, expected, context_text));
  endtask

  task automatic check_config_shadow(input string context_text);
    reg_expect(CTRL, config_shadow[CTRL], context_text);
    for (int address = INLIER_THR; address <= SCHED_LEN; address++)
      reg_expect(10'(address), config_shadow[address], context_text);
  endtask

  task automatic check_reset_values(input string context_text);
    for (int address = CTRL; address <= SCHED_LEN; address++)
      reg_expect(10'(address), reset_value(10'(address)), context_text);
  endtask

  task automatic wait_core_ready();
    logic [31:0] word;
    for (int attempt = 0; attempt < 64; attempt++) begin
      reg_read(ID_STATUS, word);
      if (word === (ID_WORD | CORE_READY))
        return;
      check(word === ID_WORD, $sformatf("ID_STATUS read %h while waiting for CORE_READY", word));
    end
    fail("CORE_READY did not rise after core reset");
  endtask

  // resets
  task automatic align_core(input real phase);
    @(negedge core_clk);
    #(phase * core_period);
  endtask

  // moves the assertion on until a reset of reset_ns ends clear of both clocks' edges, with core_clk running
  task automatic align_release(input real phase);
    real release_at;
    real core_offset;
    align_core(phase);
    forever begin
      release_at = $realtime + reset_ns;
      core_offset = release_at - core_last_rise - core_period * $floor((release_at - core_last_rise) / core_period);
      if (clear_of_reg_edges(release_at) && core_offset >= EDGE_MARGIN && core_offset <= core_period - EDGE_MARGIN)
        break;
      #(SAMPLE_LEAD);
    end
  endtask

  real reset_assert_time = 0.0;
  longint reset_assert_edges = 0;

  task automatic assert_reset(input bit core, input bit regs, input real length_ns);
    reset_assert_time = $realtime;
    reset_assert_edges = core_edges_risen;
    if (core) begin
      core_release_time = $realtime + length_ns;
      core_rst_n = 1'b0;
    end
    if (regs)
      reg_rst_n = 1'b0;
  endtask

  task automatic release_reset(input bit core, input bit regs);
    longint core_edges;
    longint reg_edges;
    core_edges = core_edges_risen - reset_assert_edges;
    reg_edges = reg_edge_after($realtime) - reg_edge_after(reset_assert_time);
    if ($realtime - reset_assert_time < RESET_MIN_NS || core_edges < RESET_MIN_EDGES || reg_edges < RESET_MIN_EDGES)
      fail($sformatf("bench fault: reset of %0.2f ns over %0d core_clk and %0d reg_clk edges is below the minimum",
                     $realtime - reset_assert_time, core_edges, reg_edges));
    if (core)
      core_rst_n = 1'b1;
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  // asserts now and releases length_ns later; the caller continues at the release
  task automatic reset_pulse(input bit core, input bit regs, input real length_ns);
    assert_reset(core, regs, length_ns);
    #(length_ns);
    release_reset(core, regs);
  endtask

  // case files
  function automatic int count_words(string path);
    int handle;
    int words;
    string line;
    words = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() > 1 && line.substr(0, 1) != "//")
        words++;
    end
    $fclose(handle);
    return words;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int offset;
    int beats;
    int results;
    int frames;
    logic swallowing;
    folder = {"tests/cases/", name, "/"};
    if (count_words({folder, "config.hex"}) < 0 || count_words({folder, "schedule.hex"}) < 0 ||
        count_words({folder, "frames.hex"}) < 0 || count_words({folder, "expected.hex"}) < 0)
      $fatal(1, "BENCH FAIL: test vectors %s missing", folder);
    if (result_queue.size() != 0 || beat_queue.size() != 0)
      fail($sformatf("case %s loaded while case %s was still running", name, case_name));
    case_name = name;
    foreach (case_config[i])
      case_config[i] = '0;
    foreach (case_schedule[i])
      case_schedule[i] = '0;
    foreach (case_frames[i])
      case_frames[i] = '0;
    foreach (case_expected[i])
      case_expected[i] = '0;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "schedule.hex"}, case_schedule);
    $readmemh({folder, "frames.hex"}, case_frames);
    $readmemh({folder, "expected.hex"}, case_expected);
    case_has_statistics = count_words({folder, "stats.hex"}) > 0;
    if (case_has_statistics)
      $readmemh({folder, "stats.hex"}, case_statistics);

    // index the frame records; a frame of 2,048 beats without tlast swallows the beats up to the next tlast
    record_count = 0;
    offset = 0;
    frames = 0;
    swallowing = 1'b0;
    while (record_count < int'(case_config[7])) begin
      if (offset >= FRAME_WORDS || record_count >= MAX_RECORDS) begin
        fail($sformatf("case %s: frames.hex holds fewer than %0d frames", name, case_config[7]));
        break;
      end
      beats = int'(case_frames[offset][15:0]);
      record_offset[record_count] = offset + 1;
      record_beats[record_count] = beats;
      record_tlast[record_count] = int'(case_frames[offset][31:16]);
      if (beats == 0 || offset + 1 + beats > FRAME_WORDS)
        fail($sformatf("case %s frame %0d: bad header %h", name, record_count, case_frames[offset]));
      else if (!(record_tlast[record_count] == beats - 1 ||
                 (beats == MAX_BEATS && record_tlast[record_count] == 16'hFFFF)))
        fail($sformatf("case %s frame %0d: %0d beats with tlast on beat %0d is not one frame", name, record_count,
                       beats, record_tlast[record_count]));
      record_result[record_count] = swallowing ? -1 : frames;
      if (!swallowing)
        frames++;
      if (swallowing)
        swallowing = record_tlast[record_count] == 16'hFFFF;
      else
        swallowing = beats == MAX_BEATS && record_tlast[record_count] == 16'hFFFF;
      offset += 1 + beats;
      record_count++;
    end
    results = count_words({folder, "expected.hex"});
    check(results == 9 * frames, $sformatf("case %s: expected.hex holds %0d words for %0d frames", name,
                                           results, frames));
    $display("case %s: %0d frames, INLIER_THR %h MAX_DRAWS %0d SEED %h SCHED_LEN %0d, %0d schedule words", name,
             record_count, case_config[0], case_config[3], case_config[5], case_config[6], case_config[8]);
  endtask

  function automatic int frame_matches(int record);
    return record_beats[record] < MAX_BEATS ? record_beats[record] : MAX_BEATS;
  endfunction

  function automatic int record_with_beats(int low, int high);
    int best;
    best = -1;
    for (int record = 0; record < record_count; record++)
      if (record_beats[record] >= low && record_beats[record] <= high &&
          record_tlast[record] == record_beats[record] - 1 && record_result[record] >= 0 &&
          (best < 0 || record_beats[record] > record_beats[best]))
        best = record;
    if (best < 0)
      best = 0;
    return best;
  endfunction

  task automatic write_schedule_words();
    for (int word = 0; word < int'(case_config[8]) && word < 256; word++)
      reg_write(SCHEDULE + 10'(word), case_schedule[word]);
  endtask

  // the first access is raised at once when immediate is set
  task automatic configure_case(input bit immediate = 1'b0, input bit schedule = 1'b1);
    logic [31:0] ignored;
    reg_access(1'b1, INLIER_THR, case_config[0], ignored, immediate);
    reg_write(PIVOT_MIN, case_config[1]);
    reg_write(AREA_MIN, case_config[2]);
    reg_write(MAX_DRAWS, case_config[3]);
    reg_write(STOP_LOG, case_config[4]);
    reg_write(SEED, case_config[5]);
    reg_write(SCHED_LEN, case_config[6]);
    if (schedule)
      write_schedule_words();
    check_config_shadow({"after configuring case ", case_name});
    reg_write(CTRL, 32'h1);
  endtask

  function automatic void send_record(int record);
    beat_t beat;
    for (int index = 0; index < record_beats[record]; index++) begin
      beat.data = case_frames[record_offset[record] + index];
      beat.last = index == record_tlast[record];
      beat.record = 16'(record);
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void send_all_records();
    for (int record = 0; record < record_count; record++)
      send_record(record);
  endfunction

  function automatic bit traffic_done();
    return beat_queue.size() == 0 && match_tvalid !== 1'b1 && result_queue.size() == 0 && sink_beat == 0 &&
           !discarding && frame_beats == 0 && !disturber_busy;
  endfunction

  task automatic wait_traffic(input real timeout_ns, input string what);
    real started;
    started = $realtime;
    while (!traffic_done()) begin
      @(core_sample);
      if ($realtime - started > timeout_ns * time_scale) begin
        fail($sformatf("%s: traffic not finished after %0.0f ns (%0d beats queued, %0d results pending, beat %0d)",
                       what, timeout_ns * time_scale, beat_queue.size(), result_queue.size(), sink_beat));
        return;
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(core_sample);
  endtask

  // statistics
  task automatic read_statistics(input int record, input bit rate);
    logic [31:0] frames, draws, rejects, pretest, hypotheses, refits;
    logic [31:0] score_cycles, tests, refit_cycles, solver_cycles, accepted_cycles;
    longint idle;
    int match_count;
    int model;
    reg_read(STAT_FRAMES, frames);
    reg_read(STAT_DRAWS, draws);
    reg_read(STAT_REJECTS, rejects);
    reg_read(STAT_PRETEST_REJECTS, pretest);
    reg_read(STAT_HYPOTHESES, hypotheses);
    reg_read(STAT_REFITS, refits);
    reg_read(STAT_SCORE_CYCLES, score_cycles);
    reg_read(STAT_SCORE_TESTS, tests);
    reg_read(STAT_REFIT_CYCLES, refit_cycles);
    reg_read(STAT_SOLVE_CYCLES, solver_cycles);
    reg_read(STAT_ACCEPT_CYCLES, accepted_cycles);
    match_count = frame_matches(record);
    $display("case %s frame %0d: N %0d, draws %0d, rejects %0d (pre-test %0d), hypotheses %0d, refits %0d", case_name,
             record, match_count, draws, rejects, pretest, hypotheses, refits);
    $display("case %s frame %0d: scoring cycles %0d, tests %0d, refit cycles %0d, solver cycles %0d (accepted %0d)",
             case_name, record, score_cycles, tests, refit_cycles, solver_cycles, accepted_cycles);
    check(frames === 32'(results_since_reset),
          $sformatf("STAT_FRAMES %0d after %0d results", frames, results_since_reset));
    check(pretest <= rejects, "STAT_PRETEST_REJECTS exceeds STAT_REJECTS");
    check(64'(rejects) + 64'(hypotheses) <= 64'(draws), "STAT_REJECTS + STAT_HYPOTHESES exceeds STAT_DRAWS");
    check(draws <= 32'(case_config[3][15:0]), "STAT_DRAWS exceeds MAX_DRAWS");
    check(accepted_cycles <= solver_cycles, "STAT_ACCEPT_CYCLES exceeds STAT_SOLVE_CYCLES");
    if (case_has_statistics && record_result[record] >= 0) begin
      model = 8 * record_result[record];
      check(hypotheses === case_statistics[model], $sformatf("STAT_HYPOTHESES %0d, model %0d", hypotheses,
                                                               case_statistics[model]));
      check(refits === case_statistics[model + 1], $sformatf("STAT_REFITS %0d, model %0d", refits,
                                                           case_statistics[model + 1]));
      check(draws >= case_statistics[model + 2], $sformatf("STAT_DRAWS %0d, model %0d", draws,
                                                         case_statistics[model + 2]));
      check(rejects >= case_statistics[model + 3], $sformatf("STAT_REJECTS %0d, model %0d", rejects,
                                                           case_statistics[model + 3]));
      check(pretest >= case_statistics[model + 4], $sformatf("STAT_PRETEST_REJECTS %0d, model %0d", pretest,
                                                           case_statistics[model + 4]));
      check(tests === case_statistics[model + 5], $sformatf("STAT_SCORE_TESTS %0d, model %0d", tests,
                                                          case_statistics[model + 5]));
    end
    if (match_count >= 4) begin
      check(64'(tests) == 64'(hypotheses) * 64'(match_count),
            $sformatf("STAT_SCORE_TESTS %0d is not STAT_HYPOTHESES %0d times N %0d", tests, hypotheses, match_count));
      check(64'(tests) * 2 <= 64'(LANES) * 64'(score_cycles),
            $sformatf("STAT_SCORE_TESTS %0d is more than LANES / 2 per cycle over %0d cycles", tests, score_cycles));
    end
    if (score_cycles != 0) begin
      idle = longint'(score_cycles) - (2 * longint'(tests) + longint'(LANES) - 1) / longint'(LANES);
      $display("case %s frame %0d: lane rate %0.4f, lanes idle in %0d of %0d scoring cycles", case_name, record,
               real'(tests) / (LANES * real'(score_cycles)), idle, score_cycles);
    end
    if (rejects != 0)
      $display("case %s frame %0d: solver cycles per rejection %0.1f", case_name, record,
               real'(solver_cycles - accepted_cycles) / real'(rejects));
    if (rejects != 0 && rejects == pretest)
      check(solver_cycles - accepted_cycles <= 40 * rejects,
            $sformatf("pre-test rejections take %0.1f cycles each, over 40", real'(solver_cycles - accepted_cycles) /
                      real'(rejects)));

    // accepted attempts ahead of a stop are counted in cycles but give no hypothesis
    if (hypotheses != 0)
      $display("case %s frame %0d: solver cycles per accepted attempt %0.1f to %0.1f", case_name, record,
               real'(accepted_cycles) / real'(draws - rejects), real'(accepted_cycles) / real'(hypotheses));
    if (rejects + hypotheses != 0)
      $display("case %s frame %0d: solver cycles per attempt %0.1f", case_name, record,
               real'(solver_cycles) / real'(rejects + hypotheses));
    if (rate) begin
      rate_tests += real'(tests);
      rate_cycles += real'(score_cycles);
    end
  endtask

  // stop check timing
  logic poll_enable = 1'b0;
  logic poll_running = 1'b0;
  logic [31:0] poll_words [$];
  longint poll_edges [$];
  int stops_timed = 0;

  // Edges of the last access after a reset, by the Interface document, section First cycles after a reset.
  // The port samples reg_req from the third reg_clk edge after reg_rst_n rises, and the access starts
  // after the edge that samples it, once CORE_READY is 1.
  function automatic longint access_sample_edge();
    return later(access_request_edge, reg_edge_after(reg_reset_end) + 2);
  endfunction

  function automatic longint access_start_edge();
    return later(access_sample_edge() + 1, reg_edge_after(core_reset_end) + 2);
  endfunction

  // the core takes the access in no earlier than the third core_clk edge after either release
  function automatic longint access_take_in_edge();
    return later(core_edge_after(reg_edge_time(access_start_edge())), later(core_release_edge, reg_release_edge) + 2);
  endfunction

  // the core performs it three edges later and answers at the next, and reg_ack follows at the third reg_clk edge
  function automatic longint access_ack_edge();
    return reg_edge_after(core_edge_time(access_take_in_edge() + 4)) + 2;
  endfunction

  // an ENABLE write lets the first beat in three edges after the one that performs it
  function automatic longint enable_beat_edge();
    return access_take_in_edge() + ENABLE_TO_BEAT;
  endfunction

  function automatic longint access_core_edge();
    return access_take_in_edge() + 3;
  endfunction

  function automatic bit own_periods();
    return core_period > 0.999 && core_period < 1.001 && reg_period > 3.999 && reg_period < 4.001;
  endfunction

  // the exact counts hold only for a release clear of both clocks' edges
  function automatic void check_release_clear(string what);
    real raised;
    raised = reg_edge_time(access_request_edge) - 2.0 * reg_period;
    if (core_reset_end > raised && !release_clear(core_reset_end))
      fail($sformatf("bench fault: %s: core_rst_n released at %0.3f ns within %0.2f ns of a clock edge", what,
                     core_reset_end, EDGE_MARGIN));
    if (reg_reset_end > raised && !release_clear(reg_reset_end))
      fail($sformatf("bench fault: %s: reg_rst_n released at %0.3f ns within %0.2f ns of a clock edge", what,
                     reg_reset_end, EDGE_MARGIN));
  endfunction

  // at the clocks' own periods the rules must also give the edge in the table
  function automatic void check_first_ack(longint release_edge, int table_edge, string what);
    longint expected;
    check_release_clear(what);
    expected = access_ack_edge();
    if (own_periods() && expected - release_edge + 1 != longint'(table_edge))
      fail($sformatf("bench fault: %s: the rules give reg_clk edge %0d, the table %0d", what,
                     expected - release_edge + 1, table_edge));
    check(ack_rise_edge == expected,
          $sformatf("%s acknowledged at reg_clk edge %0d after the release, expected %0d (core_clk edge %0d)", what,
                    ack_rise_edge - release_edge + 1, expected - release_edge + 1, access_take_in_edge()));
  endfunction

  // match_tready is seen at the sample of the beat edge, which can come after the write's handshake has ended
  task automatic check_first_beat(input string what);
    while (core_cycle <= enable_beat_edge())
      @(core_sample);
    check(tready_rise_cycle == enable_beat_edge(),
          $sformatf("%s: first beat possible at core_clk edge %0d, expected %0d (taken in at edge %0d)", what,
                    tready_rise_cycle, enable_beat_edge(), access_take_in_edge()));
  endtask

  // ID_STATUS is answered at the edge after the one that samples the request
  function automatic void check_first_id(longint release_edge, int table_edge, logic [31:0] word, string what);
    longint expected;
    logic [31:0] expected_word;
    check_release_clear(what);
    expected = access_sample_edge() + 1;
    expected_word = expected >= reg_edge_after(core_reset_end) + 2 ? ID_WORD | CORE_READY : ID_WORD;
    if (own_periods() && expected - release_edge + 1 != longint'(table_edge))
      fail($sformatf("bench fault: %s: the rules give reg_clk edge %0d, the table %0d", what,
                     expected - release_edge + 1, table_edge));
    check(word === expected_word && ack_rise_edge == expected,
          $sformatf("%s: ID_STATUS read %h at reg_clk edge %0d after the release, expected %h at %0d", what, word,
                    ack_rise_edge - release_edge + 1, expected_word, expected - release_edge + 1));
  endfunction

  task automatic poll_hypotheses();
    logic [31:0] word;
    while (poll_enable) begin
      reg_read(STAT_HYPOTHESES, word);
      poll_words.push_back(word);
      poll_edges.push_back(access_core_edge());
    end
    poll_running = 1'b0;
  endtask

  // The frame is estimated again with MAX_DRAWS at the model's draw count, which keeps its result and
  // leaves nothing drawn ahead, so the stop drains nothing. STAT_HYPOTHESES is read throughout, and the
  // last comparison must fall exactly where the first result beat and the stop check put it.
  task automatic time_stop_check(input int record, input real timeout_ns);
    int model;
    int hypotheses;
    int draws;
    int last_old;
    int first_new;
    longint comparison;
    if (!case_has_statistics || record_result[record] < 0)
      return;
    model = 8 * record_result[record];
    hypotheses = int'(case_statistics[model]);
    draws = int'(case_statistics[model + 2]);
    if (hypotheses == 0 || draws >= int'(case_config[3][15:0]))
      return;
    reg_write(MAX_DRAWS, 32'(draws));
    poll_words.delete();
    poll_edges.delete();
    result_start_cycle = -1;
    send_record(record);
    poll_enable = 1'b1;
    poll_running = 1'b1;
    fork
      poll_hypotheses();
    join_none
    wait (result_start_cycle >= 0);
    poll_enable = 1'b0;
    wait (!poll_running);
    wait_traffic(timeout_ns, $sformatf("case %s frame %0d with MAX_DRAWS %0d", case_name, record, draws));

    comparison = result_start_cycle - STOP_TO_RESULT - (bit_length(hypotheses) + 2);
    last_old = -1;
    first_new = -1;
    // the statistics clear when estimation starts, two cycles after the last beat
    foreach (poll_words[i])
      if (poll_edges[i] > frame_end_cycle + 2 && poll_edges[i] < result_start_cycle) begin
        if (poll_words[i] < 32'(hypotheses))
          last_old = i;
        else if (first_new < 0)
          first_new = i;
      end
    $display("case %s frame %0d with MAX_DRAWS %0d: result at cycle %0d, %0d reads, %0d last at %0d, %0d first at %0d",
             case_name, record, draws, result_start_cycle, poll_words.size(), hypotheses - 1,
             last_old < 0 ? -1 : poll_edges[last_old], hypotheses, first_new < 0 ? -1 : poll_edges[first_new]);
    if (first_new >= 0 && result_start_cycle - poll_edges[first_new] > longint'(REFIT_MARGIN)) begin
      $display("case %s frame %0d: the last comparison found a new best, so refits precede the stop", case_name,
               record);
    end else begin
      stops_timed++;
      check(last_old >= 0 && poll_edges[last_old] <= comparison,
            $sformatf("case %s frame %0d: STAT_HYPOTHESES read %0d at cycle %0d, after the last comparison (%0d)",
                      case_name, record, hypotheses - 1, last_old < 0 ? -1 : poll_edges[last_old], comparison));
      check(first_new < 0 || poll_edges[first_new] > comparison,
            $sformatf("case %s frame %0d: STAT_HYPOTHESES read %0d at cycle %0d, before the last comparison (%0d)",
                      case_name, record, hypotheses, first_new < 0 ? -1 : poll_edges[first_new], comparison));
    end
    read_statistics(record, 1'b0);
    reg_expect(STAT_DRAWS, 32'(draws), "with MAX_DRAWS at the model's draws");
    reg_expect(STAT_REJECTS, case_statistics[model + 3], "with MAX_DRAWS at the model's draws");
    reg_write(MAX_DRAWS, case_config[3]);
  endtask

  // one frame at a time, reading the statistics after each
  task automatic run_case_by_frame(input string name, input bit rate, input real timeout_ns, input bit timed = 1'b0);
    load_case(name);
    configure_case();
    for (int record = 0; record < record_count; record++) begin
      send_record(record);
      wait_traffic(timeout_ns, $sformatf("case %s frame %0d", name, record));
      read_statistics(record, rate);
      if (timed)
        time_stop_check(record, timeout_ns);
    end
  endtask

  task automatic run_case(input string name, input real timeout_ns);
    load_case(name);
    configure_case();
    send_all_records();
    wait_traffic(timeout_ns, {"case ", name});
    $display("case %s: %0d results checked", name, record_count);
  endtask

  // Garbage goes into the configuration while a frame is estimated and the right words come back
  // before the next frame is offered, since the frame in progress works from its own copy.
  initial begin : disturber
    forever begin
      @(frame_finished);
      if (disturb_enable || schedule_rewrite_enable) begin
        disturber_busy = 1'b1;
        source_paused = 1'b1;
        if (disturb_enable) begin
          for (int address = INLIER_THR; address <= SCHED_LEN; address++)
            reg_write(10'(address), random_word());
          wait_core_cycles(50 + random_below(300));
          for (int address = INLIER_THR; address <= SCHED_LEN; address++)
            reg_write(10'(address), case_config[address - INLIER_THR]);
        end
        if (schedule_rewrite_enable)
          for (int word = int'(case_config[8]) - 1; word >= 0; word--)
            reg_write(SCHEDULE + 10'(word), case_schedule[word]);
        disturbances++;
        source_paused = 1'b0;
        disturber_busy = 1'b0;
      end
    end
  end

  // tests
  task automatic test_workload();
    watchdog_ns = 3.0e6;
    run_case_by_frame("workload", 1'b1, 2.5e6, 1'b1);
    check(stops_timed > 0, "workload: no stop check was timed");
    if (rate_cycles > 0.0)
      $display("FIGURE lane_rate %0.4f", rate_tests / (LANES * rate_cycles));
    else
      fail("workload: no scoring cycles counted");
  endtask

  task automatic test_small();
    watchdog_ns = 2.0e6;
    source_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    run_case_by_frame("small_frames", 1'b0, 5.0e5, 1'b1);
    run_case_by_frame("collinear", 1'b0, 5.0e5, 1'b1);
    run_case_by_frame("identical", 1'b0, 1.0e6, 1'b1);
    run_case_by_frame("corner", 1'b0, 5.0e5, 1'b1);
    run_case_by_frame("pivot_limit", 1'b0, 5.0e5, 1'b1);
    check(stops_timed > 0, "small: no stop check was timed");
  endtask

  task automatic check_schedule_words(input int count, input string context_text);
    for (int word = 0; word < count; word++)
      reg_expect(SCHEDULE + 10'(word), schedule_shadow[word], context_text);
  endtask

  task automatic test_schedule();
    watchdog_ns = 2.0e6;
    schedule_rewrite_enable = 1'b1;
    source_gap_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    run_case("sched_beyond", 8.0e5);
    check_schedule_words(int'(case_config[8]), "after case sched_beyond");
    run_case("sched_last", 8.0e5);
    check_schedule_words(int'(case_config[8]), "after case sched_last");
    check(disturbances > 0, "no schedule rewrite during estimation took place");
  endtask

  task automatic test_refits();
    watchdog_ns = 3.0e6;
    run_case_by_frame("refits", 1'b1, 2.5e6, 1'b1);
    check(stops_timed > 0, "refits: no stop check was timed");
    if (rate_cycles > 0.0)
      $display("refits: lane rate %0.4f over all frames", rate_tests / (LANES * rate_cycles));
  endtask

  // the second pass writes 0 over 1 in every bit of every schedule word
  task automatic test_overwrite();
    logic [31:0] pattern;
    watchdog_ns = 2.0e6;
    for (int word = 0; word < 256; word++)
      reg_write(SCHEDULE + 10'(word), 32'hFFFF_FFFF);
    for (int word = 0; word < 256; word++) begin
      pattern = {word[7:0], ~word[7:0], word[3:0], ~word[3:0], 8'h5A} ^ {32{word[0]}};
      reg_write(SCHEDULE + 10'(word), pattern);
    end
    check_schedule_words(256, "after the first schedule pattern");
    for (int word = 0; word < 256; word++)
      reg_write(SCHEDULE + 10'(word), ~schedule_shadow[word]);
    check_schedule_words(256, "after the inverted schedule pattern");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    run_case("overwrite", 1.5e6);
  endtask

  task automatic test_overrun();
    logic [31:0] word;
    int overrun_record;
    watchdog_ns = 2.5e6;
    source_gap_percent = 5;
    run_case("overrun", 1.5e6);
    check(overruns_seen > 0, "case overrun holds no frame beyond 2,048 beats");
    reg_read(STATUS, word);
    check(word[3] === 1'b1, $sformatf("STATUS.OVERRUN not set after an overrun frame: STATUS %h", word));
    reg_write(STATUS, 32'h7);
    reg_read(STATUS, word);
    check(word[3] === 1'b1, $sformatf("STATUS.OVERRUN cleared by a write of 0 to bit 3: STATUS %h", word));
    reg_write(STATUS, 32'h8);
    reg_expect(STATUS, 32'h0, "after writing 1 to STATUS.OVERRUN");

    // A register-port reset alone must not repeat the last core access. That access clears OVERRUN,
    // so a repeated one would clear the flag that the frame set afterwards.
    overrun_record = 0;
    for (int record = 0; record < record_count; record++)
      if (record_beats[record] > MAX_BEATS)
        overrun_record = record;
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1)
        reg_read(INLIER_THR, word);
      reg_write(STATUS, 32'h8);
      send_record(overrun_record);
      wait_traffic(1.5e6, "overrun frame before a register-port reset");
      @(negedge reg_clk);
      #(1.0);
      reset_pulse(1'b0, 1'b1, reset_ns);
      reg_access(1'b0, STATUS, 32'h0, word, 1'b1);
      check(word[3] === 1'b1,
            $sformatf("STATUS.OVERRUN lost over a register-port reset (parity %0d): STATUS %h", parity, word));
      check_config_shadow("after a register-port reset");
    end
    reg_write(STATUS, 32'h8);
    reg_expect(STATUS, 32'h0, "after the final clear");
  endtask

  task automatic test_regs();
    logic [31:0] word;
    logic [31:0] patterns [4];
    logic [9:0] unmapped [10];
    longint accepted;
    int record;
    int word_index;
    watchdog_ns = 1.5e6;

    // reset values
    check_reset_values("after reset");
    for (int address = STAT_FRAMES; address <= STAT_ACCEPT_CYCLES; address++)
      reg_expect(10'(address), 32'h0, "after reset");
    reg_expect(STATUS, 32'h0, "after reset");

    // read/write fields
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
    for (int index = 0; index < 4; index++) begin
      for (int address = CTRL; address <= SCHED_LEN; address++)
        if (address != STATUS)
          reg_write(10'(address), patterns[index] ^ 32'(address));
      for (int address = CTRL; address <= SCHED_LEN; address++)
        if (address != STATUS)
          reg_expect(10'(address), (patterns[index] ^ 32'(address)) & write_mask(10'(address)), "field check");
    end
    for (int address = CTRL; address <= SCHED_LEN; address++)
      if (address != STATUS)
        reg_write(10'(address), reset_value(10'(address)));

    // read-only and unmapped words
    reg_write(ID_STATUS, 32'h0);
    reg_expect(ID_STATUS, ID_WORD | CORE_READY, "after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, "after writing ones");
    for (int address = STAT_FRAMES; address <= STAT_ACCEPT_CYCLES; address++) begin
      reg_write(10'(address), 32'hFFFF_FFFF);
      reg_expect(10'(address), 32'h0, "after writing ones");
    end
    unmapped = '{10'h00A, 10'h00F, 10'h01B, 10'h020, 10'h080, 10'h0FF, 10'h200, 10'h2AA, 10'h300, 10'h3FF};
    for (int index = 0; index < 10; index++) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, "unmapped word after writing ones");
    end
    check_reset_values("after writes to unmapped words");

    // schedule words are distinct from each other and from the registers
    for (int index = 0; index < 24; index++) begin
      word_index = index < 2 ? index * 255 : int'(random_below(256));
      reg_write(SCHEDULE + 10'(word_index), random_word());
    end
    for (int index = 0; index < 256; index++)
      if (schedule_known[index])
        reg_expect(SCHEDULE + 10'(index), schedule_shadow[index], "schedule read back");
    check_reset_values("after schedule writes");

    // ID_STATUS answers during core reset, core words wait for the core
    reg_write(INLIER_THR, 32'h0000_1234);
    align_core(0.3);
    core_release_time = $realtime + 400.0;
    core_rst_n = 1'b0;
    #(30.0);
    reg_expect(ID_STATUS, ID_WORD, "during core reset");
    fork
      begin
        reg_read(INLIER_THR, word);
        check(ack_seen_time > core_reset_end, "INLIER_THR read acknowledged before the core left reset");
        check(word === reset_value(INLIER_THR), $sformatf("INLIER_THR read %h after core reset", word));
      end
      begin
        #(370.0);
        core_rst_n = 1'b1;
      end
    join
    wait_core_ready();

    // ENABLE gates frames, and is sampled between frames
    load_case("small_frames");
    configure_case();
    reg_write(CTRL, 32'h0);
    record = record_with_beats(4, 64);
    accepted = beats_accepted;
    send_record(record);
    wait_core_cycles(400);
    check(beats_accepted == accepted, "beats were taken while CTRL.ENABLE was 0");
    reg_write(CTRL, 32'h1);
    wait_traffic(4.0e5, "frame after ENABLE");

    // STATUS follows a frame held while loading and a result held at the port
    source_gap_percent = 0;
    sink_mode = SINK_HOLD;
    record = record_with_beats(8, 512);
    send_record(record);
    wait (frame_beats >= 2);
    source_paused = 1'b1;
    reg_read(STATUS, word);
    check(word[0] === 1'b1, $sformatf("STATUS.LOADING not set in mid-frame: STATUS %h", word));
    reg_write(CTRL, 32'h0);
    source_paused = 1'b0;
    wait (result_tvalid === 1'b1);
    wait_core_cycles(20);
    reg_read(STATUS, word);
    check(word[2] === 1'b1, $sformatf("STATUS.RESULT_PENDING not set while the result is held: STATUS %h", word));
    accepted = beats_accepted;
    send_record(record);
    wait_core_cycles(300);
    check(beats_accepted == accepted, "a frame was taken after ENABLE was cleared in mid-frame");
    sink_mode = SINK_READY;
    wait (result_queue.size() == 0);
    wait_core_cycles(20);
    reg_expect(STATUS, 32'h0, "after the result left with ENABLE 0");
    reg_expect(STAT_FRAMES, 32'(results_since_reset), "with ENABLE 0");
    reg_write(CTRL, 32'h1);
    wait_traffic(4.0e5, "frame after ENABLE was set again");
    reg_expect(STAT_FRAMES, 32'(results_since_reset), "at the end");
  endtask

  task automatic test_backpressure();
    int closed;
    watchdog_ns = 2.5e6;
    sink_mode = SINK_TOGGLE;
    source_gap_percent = 0;
    run_case("random_a", 1.0e6);

    // hold the result until the frames behind it have loaded, or the port has stalled them
    sink_mode = SINK_HOLD;
    closed = frames_closed;
    for (int record = 0; record < record_count && record < 3; record++)
      send_record(record);
    wait (result_tvalid === 1'b1);
    for (int cycle = 0; cycle < 20000 && frames_closed < closed + 3; cycle++)
      @(core_sample);
    wait_core_cycles(1000);
    sink_mode = SINK_TOGGLE;
    wait_traffic(1.0e6, "random_a with the result held");
  endtask

  task automatic test_random();
    watchdog_ns = 2.5e6;
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    disturb_enable = 1'b1;
    run_case("random_b", 2.0e6);
    check(disturbances > 0, "no configuration write during estimation took place");
    disturb_enable = 1'b0;
  endtask

  // the frame is offered again after a core reset, so its result must come exactly once
  task automatic restart_after_core_reset(input int record, input string what);
    configure_case(1'b1, case_config[8] != 0);
    if (record >= 0)
      send_record(record);
    wait_traffic(1.0e6, what);
  endtask

  // A core reset alone is released release_offset after a reg_clk edge, with a core access raised at once.
  // With stop_edges at 0 or more, core_clk stops that many edges after the release and starts again
  // restart_offset after a reg_clk edge, restart_cycles cycles after the access has started.
  task automatic waited_access(input bit write, input int record, input int skip, input real release_offset,
                               input int stop_edges, input int restart_cycles, input real restart_offset,
                               input bit finish = 1'b0);
    logic [31:0] word;
    logic [31:0] marker;
    longint release_reg_edge;
    longint expected;
    real release_at;
    real restart_at;
    real core_offset;
    string what;

    marker = 32'h0000_6A00 ^ 32'(int'(release_offset * 100.0));
    if (!write)
      reg_write(INLIER_THR, marker);
    @(negedge reg_clk);
    while (!clear_of_edges($realtime))
      #(EDGE_MARGIN);
    assert_reset(1'b1, 1'b0, 1.0e6);
    #(reset_ns);
    source_paused = 1'b0;
    if (write) begin
      first_beat_cycle = -1;
      pause_at_first_beat = 1'b1;
      send_record(record);
    end
    if (stop_edges == 0)
      stop_core_clk();
    release_at = clear_release_time(reg_edge_time(reg_edge_after($realtime) + skip) + release_offset);
    core_release_time = release_at;
    #(release_at - $realtime);
    core_offset = $realtime - core_last_rise;
    release_offset = $realtime - reg_edge_time(reg_edge_after($realtime) - 1);
    release_reset(1'b1, 1'b0);
    release_reg_edge = reg_edge_after($realtime);
    fork
      reg_access(write, write ? CTRL : INLIER_THR, 32'h1, word, 1'b1);
      if (stop_edges >= 0) begin
        repeat (stop_edges)
          @(posedge core_clk);
        if (stop_edges > 0)
          stop_core_clk();
        restart_at = clear_restart_time(reg_edge_time(later(release_reg_edge + 2 + restart_cycles,
                                                            reg_edge_after($realtime))) + restart_offset);
        restart_offset = restart_at - reg_edge_time(reg_edge_after(restart_at) - 1);
        start_core_clk(restart_at);
      end
    join

    if (write)
      what = "ENABLE write";
    else
      what = "INLIER_THR read";
    what = $sformatf("%s raised as core_rst_n rose %0.2f ns after a reg_clk edge and %0.2f ns after a core_clk edge",
                     what, release_offset, core_offset);
    if (stop_edges >= 0)
      what = $sformatf("%s, core_clk stopped after %0d edges and started again %0.2f ns after a reg_clk edge", what,
                       stop_edges, restart_offset);
    check_release_clear(what);
    if (access_take_in_edge() != core_release_edge + 2)
      fail($sformatf("bench fault: %s did not wait for the core", what));
    expected = access_ack_edge();
    check(ack_rise_edge == expected,
          $sformatf("%s: reg_ack rose at reg_clk edge %0d after the release, expected %0d", what,
                    ack_rise_edge - release_reg_edge + 1, expected - release_reg_edge + 1));
    if (write) begin
      while (core_cycle <= core_release_edge + 8)
        @(core_sample);
      check(tready_rise_cycle == core_release_edge + 8 && first_beat_cycle == core_release_edge + 8,
            $sformatf("%s: match_tready rose at core_clk edge %0d and the first beat moved at %0d, expected 8 and 9",
                      what, tready_rise_cycle - core_release_edge,
                      first_beat_cycle < 0 ? -1 : first_beat_cycle - core_release_edge + 1));
      pause_at_first_beat = 1'b0;
    end else begin
      check(word === reset_value(INLIER_THR), $sformatf("%s: read %h, expected %h", what, word,
                                                        reset_value(INLIER_THR)));
    end
    $display("%0.1f ns: %s: reg_ack at reg_clk edge %0d", $realtime, what, ack_rise_edge - release_reg_edge + 1);

    // the frame loads on with the configuration written now, which estimation copies at its start;
    // otherwise the next core reset discards it
    if (write && finish) begin
      configure_case(1'b0, case_config[8] != 0);
      source_paused = 1'b0;
      wait_traffic(1.0e6, what);
    end
  endtask

  task automatic test_resets();
    logic [31:0] word;
    logic [31:0] pending_word;
    int record;
    int long_record;
    longint release_edge;
    real phases [4];
    real release_phases [8];
    real restart_phases [8];
    int release_skips [8];
    int stop_edges [8];
    int restart_cycles [8];
    watchdog_ns = 3.0e6;
    load_case("random_a");
    record = record_with_beats(4, 64);
    long_record = record_with_beats(16, 512);
    configure_case();
    source_gap_percent = 0;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;

    // core reset in mid-frame, at each phase of a beat
    phases = '{0.1, 0.3, 0.7, 0.9};
    for (int index = 0; index < 4; index++) begin
      send_record(long_record);
      wait (frame_beats >= record_beats[long_record] / 2);
      align_core(phases[index]);
      reset_pulse(1'b1, 1'b0, reset_ns);
      restart_after_core_reset(long_record, $sformatf("frame after a core reset in mid-frame at phase %0.1f",
                                                     phases[index]));
    end

    // core reset in mid-result
    sink_mode = SINK_HOLD;
    send_record(record);
    wait (result_tvalid === 1'b1);
    sink_mode = SINK_TOGGLE;
    wait (sink_beat >= 4);
    sink_mode = SINK_HOLD;
    align_core(0.1);
    reset_pulse(1'b1, 1'b0, reset_ns);
    sink_mode = SINK_READY;
    wait_core_cycles(60);
    sink_mode = SINK_RANDOM;
    restart_after_core_reset(record, "frame after a core reset in mid-result");

    // core reset in mid-transfer: the old word before the reset, the reset value after it
    reg_write(SEED, 32'h1357_9BDF);
    fork
      reg_read(SEED, word);
      begin
        #(6.3);
        reset_pulse(1'b1, 1'b0, reset_ns);
      end
    join
    check(word === 32'h1357_9BDF && ack_seen_time < core_reset_start + reg_period ||
          word === reset_value(SEED) && ack_seen_time > core_reset_end,
          $sformatf("SEED read %h around a core reset", word));
    restart_after_core_reset(record, "frame after a core reset during a register read");

    // register-port reset alone in mid-frame and mid-transfer, then in mid-result: the core goes on
    sink_mode = SINK_TOGGLE;
    send_record(long_record);
    send_record(record);
    wait (frame_beats >= record_beats[long_record] / 2);
    tready_low_in_reg_reset = 0;
    fork
      reg_read(SEED, pending_word);
      begin
        #(5.0);
        reset_pulse(1'b0, 1'b1, reset_ns);
      end
    join
    check(pending_word === case_config[5], $sformatf("SEED read %h across a register-port reset", pending_word));
    check(tready_low_in_reg_reset == 0,
          $sformatf("match_tready low in %0d cycles of a register-port reset in mid-frame", tready_low_in_reg_reset));
    wait (result_tvalid === 1'b1 || result_queue.size() == 0);
    align_core(0.7);
    reset_pulse(1'b0, 1'b1, reset_ns);
    wait_traffic(1.0e6, "frames across register-port resets");
    check_config_shadow("after register-port resets");

    // core reset alone while idle, with a beat and a core access in the first cycle after it
    sink_mode = SINK_RANDOM;
    align_release(0.1);
    fork
      reset_pulse(1'b1, 1'b0, reset_ns);
      begin
        #(reset_ns - 2.0 * core_period);
        send_record(record);
      end
    join
    release_edge = reg_edge_after($realtime);
    reg_access(1'b1, INLIER_THR, case_config[0], word, 1'b1);
    check_first_ack(release_edge, 7, "first access after a core reset");
    configure_case(1'b0, case_config[8] != 0);
    check_first_beat("ENABLE written after a core reset");
    wait_traffic(1.0e6, "frame offered in the first cycle after a core reset");

    // both resets at the minimum length in mid-traffic, first with an access held over them,
    // then with an access raised in the first cycle after them
    send_record(long_record);
    wait (frame_beats >= 3);
    fork
      reg_read(STATUS, pending_word);
      begin
        align_core(0.1);
        reset_pulse(1'b1, 1'b1, reset_ns);
      end
    join
    check(ack_seen_time < core_reset_start + reg_period || pending_word === 32'h0,
          $sformatf("STATUS read %h after both resets", pending_word));
    wait_core_ready();
    check_reset_values("after both resets");
    restart_after_core_reset(record, "frame after both resets");

    send_record(long_record);
    wait (frame_beats >= 3);
    align_release(0.7);
    reset_pulse(1'b1, 1'b1, reset_ns);
    release_edge = reg_edge_after($realtime);
    reg_access(1'b0, INLIER_THR, 32'h0, word, 1'b1);
    check(word === reset_value(INLIER_THR),
          $sformatf("INLIER_THR read %h in the first cycle after both resets", word));
    check_first_ack(release_edge, 8, "first access after both resets");
    reg_read(ID_STATUS, word);
    check(word === (ID_WORD | CORE_READY), $sformatf("ID_STATUS read %h after both resets", word));
    restart_after_core_reset(record, "frame after both resets");

    // register-port reset alone while idle, then an access in its first cycle
    align_release(0.3);
    reset_pulse(1'b0, 1'b1, reset_ns);
    release_edge = reg_edge_after($realtime);
    reg_access(1'b0, SEED, 32'h0, word, 1'b1);
    check(word === case_config[5], $sformatf("SEED read %h in the first cycle after a register-port reset", word));
    check_first_ack(release_edge, 8, "first core access after a register-port reset");
    align_release(0.9);
    reset_pulse(1'b0, 1'b1, reset_ns);
    release_edge = reg_edge_after($realtime);
    reg_access(1'b0, ID_STATUS, 32'h0, word, 1'b1);
    check_first_id(release_edge, 4, word, "after a register-port reset");
    send_record(record);
    wait_traffic(1.0e6, "frame after a register-port reset");

    // core reset alone: ID_STATUS answers at the second edge with CORE_READY 0, and an ENABLE write
    // raised as the reset ends starts at the third edge
    align_release(0.3);
    reset_pulse(1'b1, 1'b0, reset_ns);
    release_edge = reg_edge_after($realtime);
    reg_access(1'b0, ID_STATUS, 32'h0, word, 1'b1);
    check_first_id(release_edge, 2, word, "after a core reset");
    align_release(0.7);
    reset_pulse(1'b1, 1'b0, reset_ns);
    release_edge = reg_edge_after($realtime);
    reg_access(1'b1, CTRL, 32'h1, word, 1'b1);
    check_first_ack(release_edge, 7, "ENABLE write raised as a core reset ends");
    check_first_beat("ENABLE write raised as a core reset ends");
    $display("first beat possible at core_clk edge %0d after the core reset",
             tready_rise_cycle - core_release_edge + 1);
    restart_after_core_reset(record, "frame after a core reset with ENABLE written at once");

    // slow core_clk: accesses raised as core_rst_n rises wait for the core's own release
    if (core_period > reg_period) begin
      release_phases = '{0.1, 0.35, 0.6, 0.85, 0.2, 0.45, 0.7, 0.95};
      release_skips = '{0, 1, 2, 3, 4, 0, 2, 1};
      for (int trial = 0; trial < 8; trial++)
        waited_access(trial % 2 == 1, record, release_skips[trial], release_phases[trial] * reg_period, -1, 0, 0.0);
    end

    // core_clk stopped across a release of core_rst_n alone, and started again with the access waiting
    release_phases = '{0.0875, 0.2875, 0.5125, 0.7125, 0.8875, 0.1875, 0.4125, 0.8125};
    restart_phases = '{0.6125, 0.4, 0.825, 0.925, 0.2, 0.55, 0.15, 0.3125};
    stop_edges = '{0, 0, 1, 0, 1, 0, 2, 0};
    restart_cycles = '{0, 1, 0, 2, 1, 0, 3, 0};
    for (int trial = 0; trial < 8; trial++)
      waited_access(trial % 2 == 1, record, trial % 3, release_phases[trial] * reg_period, stop_edges[trial],
                    restart_cycles[trial], restart_phases[trial] * reg_period, trial == 7);
    check_config_shadow("after the waited accesses");
  endtask

  // Resets hit a register transfer at every nanosecond of its length. A read acknowledged before a core
  // reset returns the old word and one acknowledged after it the reset value. A write acknowledged before
  // a core reset is lost to the reset, and one acknowledged after it holds.
  task automatic test_crossing();
    logic [31:0] word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    real request_time;
    real transfer_ns;
    real ack_edge;
    real reset_offset;
    int steps;
    string kinds [3];
    watchdog_ns = 2.0e6;
    kinds = '{"core reset", "register-port reset", "both resets"};

    // an undisturbed transfer sets the sweep length
    reg_write(INLIER_THR, 32'h0000_0F0F);
    @(negedge reg_clk);
    request_time = $realtime;
    reg_access(1'b0, INLIER_THR, 32'h0, word, 1'b1);
    transfer_ns = $realtime - request_time;
    check(word === 32'h0000_0F0F, $sformatf("INLIER_THR read %h", word));
    steps = int'(transfer_ns) + 12;
    $display("register transfer takes %0.1f ns, %0d reset positions", transfer_ns, steps);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < steps; step++) begin
          old_word = 32'h0000_1000 + 32'(step) + 32'(write) * 32'h100 + 32'(kind) * 32'h2000;
          new_word = old_word ^ 32'h0000_0A50;
          wait_core_ready();
          reg_write(INLIER_THR, old_word);
          reg_write(SEED, {16'hC0DE, old_word[15:0]});
          @(negedge reg_clk);
          fork
            begin
              #(reg_period);
              request_time = $realtime;
              reg_access(write != 0, INLIER_THR, new_word, word, 1'b1);
            end
            begin
              #(0.35 + real'(step));
              reset_pulse(kind != 1, kind != 0, reset_ns);
            end
          join
          ack_edge = ack_seen_time + SAMPLE_LEAD - reg_period;
          reset_offset = (kind == 1 ? reg_reset_start : core_reset_start) - request_time;
          if (write == 0) begin
            if (kind == 1 || ack_edge < core_reset_start)
              check(word === old_word, $sformatf("%s %0.2f ns after the request of a read: read %h, expected %h",
                                               kinds[kind], reset_offset, word, old_word));
            else
              check(word === reset_value(INLIER_THR),
                    $sformatf("%s %0.2f ns after the request of a read: read %h, expected %h", kinds[kind],
                              reset_offset, word, reset_value(INLIER_THR)));
          end else if (kind != 1 && ack_edge < core_reset_start) begin
            config_shadow[INLIER_THR] = reset_value(INLIER_THR);
          end
          wait_core_ready();
          reg_expect(INLIER_THR, config_shadow[INLIER_THR],
                     $sformatf("after a %s %0.2f ns after the request of a %s", kinds[kind], reset_offset,
                               write != 0 ? "write" : "read"));
          reg_expect(SEED, config_shadow[SEED], $sformatf("after a %s %0.2f ns after the request of a %s",
                                                          kinds[kind], reset_offset, write != 0 ? "write" : "read"));
        end
      end
    end
  endtask

  // main
  initial begin : main
    // +core_clk_ns wins over +period_ns, which sign-off appends to every run
    if (!$value$plusargs("core_clk_ns=%f", core_period) && !$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_phase = core_period / 2.0;
    void'($value$plusargs("core_phase_ns=%f", core_phase));
    void'($value$plusargs("reg_clk_ns=%f", reg_period));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    if (core_period <= 2.0 * SAMPLE_LEAD || reg_period <= 2.0 * SAMPLE_LEAD || core_phase < SAMPLE_LEAD ||
        core_phase > core_period || reg_phase < SAMPLE_LEAD || reg_phase > reg_period)
      $fatal(1, "BENCH FAIL: clocks %0.3f ns at %0.3f ns and %0.3f ns at %0.3f ns cannot be generated", core_period,
             core_phase, reg_period, reg_phase);

    // five edges of the slower clock can take longer than the 20 ns
    reset_ns = RESET_MIN_NS;
    if (RESET_MIN_EDGES * core_period > reset_ns)
      reset_ns = RESET_MIN_EDGES * core_period;
    if (RESET_MIN_EDGES * reg_period > reset_ns)
      reset_ns = RESET_MIN_EDGES * reg_period;
    time_scale = core_period > reg_period / 4.0 ? core_period : reg_period / 4.0;
    if (time_scale < 1.0)
      time_scale = 1.0;
    clocks_set = 1'b1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    $display("test %s, seed %0d, core_clk %0.3f ns from %0.3f ns, reg_clk %0.3f ns from %0.3f ns, resets %0.1f ns",
             test_name, seed, core_period, core_phase, reg_period, reg_phase, reset_ns);

    // both resets at the minimum length from the first edge
    assert_reset(1'b1, 1'b1, reset_ns);
    #(reset_ns);
    release_reset(1'b1, 1'b1);
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "small": test_small();
      "schedule": test_schedule();
      "refits": test_refits();
      "overwrite": test_overwrite();
      "overrun": test_overrun();
      "regs": test_regs();
      "backpressure": test_backpressure();
      "random": test_random();
      "resets": test_resets();
      "crossing": test_crossing();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing may follow the last result
    sink_mode = SINK_READY;
    wait_core_cycles(200);
    check(result_queue.size() == 0 && sink_beat == 0, "results still pending at the end");
    $display("test %s: %0d frames, %0d results checked, %0d register acknowledges, %0d checks, %0d core cycles",
             test_name, frames_closed, results_received, acks_seen, checks, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d failed checks", errors);
    end
  end

endmodule
