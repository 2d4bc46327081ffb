module stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam int MAX_WORDS   = 65536;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_FRAMES  = 512;

  // cycles to the first result beat
  localparam int STOP_TO_RESULT     = 4;
  // version 3's counts from the tlast beat's edge, which the interface fixes
  // through match_tready rising with result_tvalid
  localparam int SHORT_TO_RESULT    = 5;
  localparam int NO_DRAWS_TO_RESULT = 7;

  localparam logic [9:0] CTRL            = 10'h001;
  localparam logic [9:0] MAX_DRAWS       = 10'h006;
  localparam logic [9:0] STAT_FRAMES     = 10'h010;
  localparam logic [9:0] STAT_DRAWS      = 10'h011;
  localparam logic [9:0] STAT_REJECTS    = 10'h012;
  localparam logic [9:0] STAT_HYPOTHESES = 10'h014;
  localparam logic [9:0] SCHEDULE        = 10'h100;

  typedef enum int {
    RULE_IDLE,
    RULE_DRAINED,
    LIMIT_RETIRE,
    LIMIT_REJECT,
    NO_DRAWS,
    SHORT,
    KINDS
  } kind_t;

  localparam string KIND_NAME [KINDS] = '{"rule, nothing in flight", "rule, work drained",
                                          "draw limit after a retire", "draw limit after a reject",
                                          "MAX_DRAWS 0", "fewer than four matches"};

  logic        clk;
  logic        rst_n;
  logic [63:0] match_tdata;
  logic        match_tvalid;
  logic        match_tlast;
  logic        match_tready;
  logic [31:0] result_tdata;
  logic        result_tvalid;
  logic        result_tlast;
  logic        result_tready;
  logic        req_valid;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  // The core is the smallest level that holds the control and the result
  // unit with the solver, lanes and tree, whose handshakes make real stops.
  hge_core #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (1'b0),
    .match_tdata   (match_tdata),
    .match_tvalid  (match_tvalid),
    .match_tlast   (match_tlast),
    .match_tready  (match_tready),
    .result_tdata  (result_tdata),
    .result_tvalid (result_tvalid),
    .result_tlast  (result_tlast),
    .result_tready (result_tready),
    .req_valid     (req_valid),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata)
  );

  // The stop by the rule is the control's stop_now. A stop by the draw limit
  // follows the retire of the last hypothesis or the reject of the last draw,
  // both seen at the control's ports.
  logic stop_decision;
  logic retire_decision;
  logic last_reject;

  assign stop_decision   = dut.u_control.stop_now;
  assign retire_decision = dut.u_control.bc_retire;
  assign last_reject     = dut.u_control.done & dut.u_control.done_reject & ~dut.u_control.done_refit;

  logic [31:0] config_words [16];
  logic [31:0] schedule_words [256];
  logic [63:0] frame_words [MAX_WORDS];
  logic [31:0] expected [MAX_RESULTS];
  logic [31:0] statistics [8 * MAX_FRAMES];

  string  case_name;
  int     ready_percent;
  int     errors;
  int     checked;
  int     kind_count [KINDS];
  int     kind_min [KINDS];
  int     kind_max [KINDS];
  longint cycle;
  longint frame_deadline;

  // events of the current frame, as core_clk edges
  longint tlast_edge;
  longint stop_edge;
  longint retire_edge;
  longint reject_edge;
  longint result_edge;
  int     stops_seen;
  int     beats_seen;
  logic   tvalid_at_stop;
  logic [31:0] beats [9];

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // frame monitor
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (match_tvalid && match_tready && match_tlast) begin
      tlast_edge = cycle;
    end
    if (stop_decision === 1'b1) begin
      stop_edge = cycle;
      stops_seen++;
      tvalid_at_stop = result_tvalid;
    end
    if (retire_decision === 1'b1) begin
      retire_edge = cycle;
    end
    if (last_reject === 1'b1) begin
      reject_edge = cycle;
    end
    if (result_tvalid === 1'b1 && result_edge < 0) begin
      result_edge = cycle;
    end
    if (result_tvalid === 1'b1 && result_tready === 1'b1 && beats_seen < 9) begin
      beats[beats_seen] = result_tdata;
      if (result_tlast !== (beats_seen == 8)) begin
        $error("STOP FAIL %s: result_tlast %b on beat %0d", case_name, result_tlast, beats_seen);
        errors++;
      end
      beats_seen++;
    end
    if (rst_n && cycle > frame_deadline) begin
      $error("STOP FAIL %s: no result by cycle %0d", case_name, cycle);
      $finish;
    end
  end

  // result_tready at random, driven on the falling edge
  always @(negedge clk) begin
    result_tready = rst_n && ($urandom_range(99) < ready_percent);
  end

  // STAT_FRAMES read in every cycle that the port is free
  bit port_owned;

  function automatic void poll_frames();
    req_valid = rst_n;
    req_we    = 1'b0;
    req_addr  = STAT_FRAMES;
  endfunction

  always @(negedge clk) begin
    if (!port_owned) poll_frames();
  end

  // The expected value is the count of ninth beats accepted before the edge
  // that samples the request, since the core's read takes the value held
  // just before it. A read is checked at the next edge, so the offsets before
  // a ninth beat are tallied from a short history of checked reads.
  longint frames_cycle;
  longint sent_edge;
  int     frames_sent;
  int     frames_total;
  int     frames_reads;
  int     frames_errors;
  int     offset_reads [6];
  int     offset_errors [6];
  bit     read_pending;
  int     read_expected;
  bit [1:0] checked_reads;
  bit [1:0] wrong_reads;

  always @(posedge clk) begin
    bit   wrong;
    int   offset;

    frames_cycle++;
    wrong = 1'b0;
    if (read_pending) begin
      offset = int'(frames_cycle - 1 - sent_edge);
      wrong  = resp_valid !== 1'b1 || resp_rdata !== 32'(read_expected);
      if (wrong) begin
        if (frames_errors < 5) begin
          $error("STOP FAIL %s: STAT_FRAMES read at cycle %0d returned %0d, expected %0d, last ninth beat at %0d",
                 case_name, frames_cycle - 1, resp_rdata, read_expected, sent_edge);
        end
        frames_errors++;
        errors++;
      end
      frames_reads++;
      if (sent_edge >= 0 && offset <= 3) begin
        offset_reads[offset + 2]++;
        offset_errors[offset + 2] += wrong;
      end
    end
    checked_reads = {checked_reads[0], read_pending};
    wrong_reads   = {wrong_reads[0], wrong};

    read_pending  = rst_n === 1'b1 && req_valid === 1'b1 && req_we === 1'b0 && req_addr === STAT_FRAMES;
    read_expected = frames_sent;

    if (rst_n !== 1'b1) begin
      frames_sent = 0;
      sent_edge   = -1;
    end else if (result_tvalid === 1'b1 && result_tready === 1'b1 && result_tlast === 1'b1) begin
      frames_sent++;
      frames_total++;
      sent_edge = frames_cycle;
      for (int k = 0; k < 2; k++) begin
        offset_reads[1 - k]  += checked_reads[k];
        offset_errors[1 - k] += wrong_reads[k];
      end
    end
  end

  // register access at the core request port
  task automatic access(input logic we, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    // withdraw a poll driven at this falling edge, in either process order
    port_owned = 1'b1;
    req_valid  = 1'b0;
    @(negedge clk);
    req_valid = 1'b1;
    req_we    = we;
    req_addr  = address;
    req_wdata = data;
    @(negedge clk);
    req_valid = 1'b0;
    while (!resp_valid) begin
      @(negedge clk);
    end
    read_data = resp_rdata;
    poll_frames();
    port_owned = 1'b0;
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic send_frame(input int base, output int next);
    int beats_in_record;
    int tlast_beat;
    beats_in_record = int'(frame_words[base][15:0]);
    tlast_beat      = int'(frame_words[base][31:16]);
    for (int b = 0; b < beats_in_record; b++) begin
      @(negedge clk);
      match_tvalid = 1'b1;
      match_tdata  = frame_words[base + 1 + b];
      match_tlast  = (b == tlast_beat);
      while (!match_tready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    match_tvalid = 1'b0;
    match_tlast  = 1'b0;
    next = base + 1 + beats_in_record;
  endtask

  // the tail of an overrun ends after the frame, so events clear before its first beat
  task automatic clear_events();
    @(negedge clk);
    if (result_tvalid !== 1'b0) begin
      $error("STOP FAIL %s: result_tvalid %b before the frame", case_name, result_tvalid);
      errors++;
    end
    tlast_edge     = -1;
    stop_edge      = -1;
    retire_edge    = -1;
    reject_edge    = -1;
    result_edge    = -1;
    stops_seen     = 0;
    beats_seen     = 0;
    tvalid_at_stop = 1'b0;
  endtask

  task automatic reset_core();
    port_owned   = 1'b1;
    rst_n        = 1'b0;
    match_tvalid = 1'b0;
    match_tlast  = 1'b0;
    match_tdata  = 64'd0;
    req_valid    = 1'b0;
    req_we       = 1'b0;
    req_addr     = 10'd0;
    req_wdata    = 32'd0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    poll_frames();
    port_owned = 1'b0;
  endtask

  // the count of one stop, by the kind that the result and the statistics show
  task automatic check_stop(input string run, input int frame, input logic [15:0] max_draws);
    logic [31:0] draws;
    logic [31:0] rejects;
    logic [31:0] hypotheses;
    logic [1:0]  reason;
    kind_t       kind;
    longint      decision;
    int          expected_count;
    int          count;
    string       where;

    read_reg(STAT_DRAWS, draws);
    read_reg(STAT_REJECTS, rejects);
    read_reg(STAT_HYPOTHESES, hypotheses);
    reason = beats[8][13:12];
    where  = $sformatf("%s %s frame %0d", case_name, run, frame);

    for (int b = 0; b < 9; b++) begin
      if (beats[b] !== expected[9 * frame + b]) begin
        $error("STOP FAIL %s: beat %0d is %08h, expected %08h", where, b, beats[b], expected[9 * frame + b]);
        errors++;
      end
    end

    // every draw resolved as a reject or a compared hypothesis leaves nothing in flight
    case (reason)
      2'd0: begin
        kind = SHORT;
        decision = tlast_edge;
        expected_count = SHORT_TO_RESULT;
      end
      2'd1: begin
        kind = (draws == rejects + hypotheses) ? RULE_IDLE : RULE_DRAINED;
        decision = stop_edge;
        expected_count = STOP_TO_RESULT;
      end
      default: begin
        if (retire_edge < 0 && reject_edge < 0) begin
          kind = NO_DRAWS;
          decision = tlast_edge;
          expected_count = NO_DRAWS_TO_RESULT;
        end else begin
          kind = (retire_edge > reject_edge) ? LIMIT_RETIRE : LIMIT_REJECT;
          decision = (retire_edge > reject_edge) ? retire_edge : reject_edge;
          expected_count = STOP_TO_RESULT;
        end
      end
    endcase
    count = int'(result_edge - decision);

    if (stops_seen != ((reason == 2'd1) ? 1 : 0)) begin
      $error("STOP FAIL %s: %0d stop decisions for stop reason %0d", where, stops_seen, reason);
      errors++;
    end
    if (tvalid_at_stop) begin
      $error("STOP FAIL %s: result_tvalid high at the stop decision", where);
      errors++;
    end
    if (reason == 2'd2 && (draws != 32'(max_draws) || draws != rejects + hypotheses)) begin
      $error("STOP FAIL %s: draw limit with %0d draws, %0d rejects, %0d hypotheses, MAX_DRAWS %0d", where,
             draws, rejects, hypotheses, max_draws);
      errors++;
    end

    // a drained stop waits for the work in flight, so its count has only a floor
    if (kind == RULE_DRAINED ? count < expected_count : count != expected_count) begin
      $error("STOP FAIL %s: %s, result_tvalid %0d cycles after the %s, expected %s%0d", where, KIND_NAME[kind],
             count, (kind == SHORT || kind == NO_DRAWS) ? "tlast beat" : "decision",
             kind == RULE_DRAINED ? "at least " : "", expected_count);
      errors++;
    end
    $display("stop %s: %s, draws %0d, hypotheses %0d, %0d cycles", where, KIND_NAME[kind], draws, hypotheses,
             count);

    checked++;
    kind_count[kind]++;
    if (kind_count[kind] == 1 || count < kind_min[kind]) kind_min[kind] = count;
    if (kind_count[kind] == 1 || count > kind_max[kind]) kind_max[kind] = count;
  endtask

  // One case, run at its own MAX_DRAWS or, when tight, with each frame that
  // the rule stops limited to the model's draws, so that the hypothesis of
  // the last allowed draw meets the rule with nothing drawn ahead.
  task automatic run_case(input string name, input bit tight);
    int          frames;
    int          base;
    logic [15:0] max_draws;
    string       run;

    case_name = name;
    run = tight ? "tight" : "own";
    $readmemh({"tests/cases/", name, "/config.hex"}, config_words);
    $readmemh({"tests/cases/", name, "/schedule.hex"}, schedule_words);
    $readmemh({"tests/cases/", name, "/frames.hex"}, frame_words);
    $readmemh({"tests/cases/", name, "/expected.hex"}, expected);
    $readmemh({"tests/cases/", name, "/stats.hex"}, statistics);
    frames = int'(config_words[7]);
    if ($isunknown(config_words[7]) || frames == 0) begin
      $error("STOP FAIL case %s: no frames in tests/cases/%s", name, name);
      errors++;
      return;
    end

    reset_core();
    for (int w = 0; w < 7; w++) begin
      write_reg(10'h003 + 10'(w), config_words[w]);
    end
    for (int w = 0; w < int'(config_words[8]); w++) begin
      write_reg(SCHEDULE + 10'(w), schedule_words[w]);
    end
    write_reg(CTRL, 32'd1);

    base = 0;
    for (int f = 0; f < frames; f++) begin
      max_draws = config_words[3][15:0];
      if (tight && expected[9 * f + 8][13:12] == 2'd1) begin
        max_draws = statistics[8 * f + 2][15:0];
      end
      write_reg(MAX_DRAWS, 32'(max_draws));
      frame_deadline = cycle + 400000;
      clear_events();
      send_frame(base, base);
      while (beats_seen < 9) begin
        @(negedge clk);
      end
      // leave the port to the STAT_FRAMES reads for the cycles after the ninth beat
      repeat (4) @(negedge clk);
      check_stop(run, f, max_draws);
    end
  endtask

  initial begin
    string names [$];
    string one_case;

    cycle          = 0;
    errors         = 0;
    checked        = 0;
    frame_deadline = 1000000;
    beats_seen     = 0;
    foreach (kind_count[k]) kind_count[k] = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if ($value$plusargs("case=%s", one_case)) begin
      names.push_back(one_case);
    end else begin
      names = '{"stop_reasons", "last_draw", "no_draws", "held_results", "refined", "small_frames", "corner",
                "pivot_limit", "collinear", "identical", "random_a", "random_b", "sched_beyond", "sched_last", "refits",
                "overrun", "workload"};
    end

    foreach (names[n]) begin
      run_case(names[n], 1'b0);
      run_case(names[n], 1'b1);
    end

    for (int k = 0; k < KINDS; k++) begin
      if (kind_count[k] > 0) begin
        $display("stops: %s: %0d, %0d to %0d cycles", KIND_NAME[k], kind_count[k], kind_min[k], kind_max[k]);
      end else begin
        $display("stops: %s: 0", KIND_NAME[k]);
      end
    end
    if (kind_count[RULE_IDLE] == 0 || kind_count[LIMIT_RETIRE] == 0) begin
      $error("STOP FAIL no stop by the rule with nothing in flight, or none by the draw limit after a retire");
      errors++;
    end
    $display("frames: %0d STAT_FRAMES reads checked, %0d wrong, over %0d ninth beats", frames_reads, frames_errors,
             frames_total);
    for (int k = 0; k < 6; k++) begin
      string offset;
      offset = $sformatf("%s%0d", (k > 2) ? "+" : "", k - 2);
      $display("frames: offset %s: %0d reads, %0d wrong", offset, offset_reads[k], offset_errors[k]);
      if (offset_reads[k] != frames_total) begin
        $error("STOP FAIL %0d STAT_FRAMES reads at offset %s from %0d ninth beats", offset_reads[k], offset,
               frames_total);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("STOP PASS %0d stops and %0d STAT_FRAMES reads checked", checked, frames_reads);
    end else begin
      $error("STOP FAIL %0d errors in %0d stops and %0d STAT_FRAMES reads", errors, checked, frames_reads);
    end
    $finish;
  end

endmodule
