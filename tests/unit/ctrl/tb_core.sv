module tb_core;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam int MAX_WORDS   = 16384;
  localparam int MAX_RESULTS = 4096;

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

  logic [31:0] config_words [16];
  logic [31:0] schedule_words [256];
  logic [63:0] frame_words [MAX_WORDS];
  logic [31:0] expected [MAX_RESULTS];

  string       case_name;
  int          frames;
  int          frame_index;
  int          results_seen;
  int          errors;
  int          ready_percent;
  int          valid_percent;
  int          stream;
  int          timeout;
  longint      cycle;
  longint      end_cycle;
  longint      total_score_tests;
  longint      total_score_cycles;
  int          model_hypotheses [1024];
  int          model_refits [1024];
  int          model_draws [1024];
  int          model_rejects [1024];
  int          model_pretest [1024];
  int          model_n [1024];
  int          model_exhausted [1024];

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

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > timeout) begin
      $display("BENCH FAIL watchdog at cycle %0d, frame %0d, %0d result words", cycle, frame_index, results_seen);
      $finish;
    end
  end

  // register access at the core request port, driven and sampled on the falling edge
  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk);
    req_valid = 1'b1;
    req_we    = we;
    req_addr  = addr;
    req_wdata = wdata;
    @(negedge clk);
    req_valid = 1'b0;
    while (!resp_valid) begin
      @(negedge clk);
    end
    rdata = resp_rdata;
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  // result stream check
  always @(negedge clk) begin
    if (rst_n) begin
      result_tready = ($urandom_range(99) < ready_percent);
      if (result_tvalid && result_tready) begin
        if (result_tdata !== expected[results_seen]) begin
          $display("BENCH FAIL result word %0d (frame %0d beat %0d): got %08h expected %08h",
                   results_seen, results_seen / 9, results_seen % 9, result_tdata, expected[results_seen]);
          errors++;
        end
        if (result_tlast !== (results_seen % 9 == 8)) begin
          $display("BENCH FAIL tlast on result word %0d", results_seen);
          errors++;
        end
        if (results_seen % 9 == 8) begin
          $display("frame %0d result done at cycle %0d (%0d cycles after its last beat)",
                   results_seen / 9, cycle, cycle - end_cycle);
        end
        results_seen++;
      end
    end else begin
      result_tready = 1'b0;
    end
  end

  // one frame onto the match stream
  task automatic send_frame(input int base, output int next);
    int beats;
    int tlast_beat;
    beats      = int'(frame_words[base][15:0]);
    tlast_beat = int'(frame_words[base][31:16]);
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      while ($urandom_range(99) >= valid_percent) begin
        match_tvalid = 1'b0;
        @(negedge clk);
      end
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
    end_cycle = cycle;
    next = base + 1 + beats;
  endtask

  // per-frame figures from the model's trace
  task automatic read_trace();
    int    fd;
    int    frame;
    int    fields;
    string line;
    string stop;
    int    h;
    int    d;
    int    r;
    int    p;
    int    late;
    int    b;
    int    f;
    int    passes;
    int    count;
    int    beats;
    int    tlast;
    int    n;
    fd = $fopen({"tests/cases/", case_name, "/trace.txt"}, "r");
    frame = -1;
    while (fd != 0 && !$feof(fd)) begin
      void'($fgets(line, fd));
      if ($sscanf(line, "frame %d: beats %d tlast_beat %d N %d", frame, beats, tlast, n) == 4) begin
        model_n[frame] = n;
      end
      fields = $sscanf(line, " hypotheses %d draws %d rejects %d (pretest %d late %d) new_bests %d refits %d refit_passes %d count %d stop %s",
                       h, d, r, p, late, b, f, passes, count, stop);
      if (fields == 10 && frame >= 0) begin
        model_hypotheses[frame] = h;
        model_refits[frame]     = f;
        model_draws[frame]      = d;
        model_rejects[frame]    = r;
        model_pretest[frame]    = p;
        model_exhausted[frame]  = (stop == "max_draws");
      end
    end
    if (fd != 0) begin
      $fclose(fd);
    end
  endtask

  task automatic report_stats(input int frame);
    logic [31:0] value [16];
    for (int a = 0; a < 11; a++) begin
      read_reg(10'h010 + 10'(a), value[a]);
    end
    $display("frame %0d stats: draws %0d rejects %0d pretest %0d hypotheses %0d refits %0d",
             frame, value[1], value[2], value[3], value[4], value[5]);
    $display("frame %0d stats: score_cycles %0d score_tests %0d refit_cycles %0d solve_cycles %0d accept_cycles %0d",
             frame, value[6], value[7], value[8], value[9], value[10]);
    if (value[4] != model_hypotheses[frame] || value[5] != model_refits[frame]
        || value[7] != model_hypotheses[frame] * model_n[frame]) begin
      $display("BENCH FAIL frame %0d: model has %0d hypotheses and %0d refits", frame,
               model_hypotheses[frame], model_refits[frame]);
      errors++;
    end
    if (model_exhausted[frame] && (value[1] != model_draws[frame] || value[2] != model_rejects[frame]
        || value[3] != model_pretest[frame])) begin
      $display("BENCH FAIL frame %0d: model has %0d draws, %0d rejects, %0d by the pre-test", frame,
               model_draws[frame], model_rejects[frame], model_pretest[frame]);
      errors++;
    end
    if (value[6] != 0) begin
      $display("frame %0d lane_rate %0.4f", frame, real'(value[7]) / (real'(LANES) * real'(value[6])));
      total_score_tests  += value[7];
      total_score_cycles += value[6];
    end
  endtask

  initial begin
    int base;
    logic [31:0] value;

    cycle              = 0;
    errors             = 0;
    results_seen       = 0;
    frame_index        = 0;
    total_score_tests  = 0;
    total_score_cycles = 0;
    rst_n              = 1'b0;
    match_tvalid       = 1'b0;
    match_tlast        = 1'b0;
    match_tdata        = 64'd0;
    req_valid          = 1'b0;
    req_we             = 1'b0;
    req_addr           = 10'd0;
    req_wdata          = 32'd0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "small_frames";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("stream=%d", stream)) stream = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 3000000;

    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_words);
    $readmemh({"tests/cases/", case_name, "/schedule.hex"}, schedule_words);
    $readmemh({"tests/cases/", case_name, "/frames.hex"}, frame_words);
    $readmemh({"tests/cases/", case_name, "/expected.hex"}, expected);
    frames = int'(config_words[7]);
    $display("case %s: %0d frames", case_name, frames);
    read_trace();

    repeat (20) @(negedge clk);
    if ($isunknown({match_tready, result_tvalid, result_tlast, resp_valid})) begin
      $display("BENCH FAIL control outputs unknown after 20 reset cycles");
      errors++;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // configuration
    write_reg(10'h003, config_words[0]);
    write_reg(10'h004, config_words[1]);
    write_reg(10'h005, config_words[2]);
    write_reg(10'h006, config_words[3]);
    write_reg(10'h007, config_words[4]);
    write_reg(10'h008, config_words[5]);
    write_reg(10'h009, config_words[6]);
    for (int w = 0; w < int'(config_words[8]); w++) begin
      write_reg(10'h100 + 10'(w), schedule_words[w]);
    end
    for (int w = 0; w < int'(config_words[8]); w++) begin
      read_reg(10'h100 + 10'(w), value);
      if (value !== schedule_words[w]) begin
        $display("BENCH FAIL schedule word %0d reads %08h", w, value);
        errors++;
      end
    end
    // the register port answers ID_STATUS itself, so the core reads zero there
    read_reg(10'h000, value);
    if (value !== 32'h0000_0000) begin
      $display("BENCH FAIL address 0 of the core reads %08h", value);
      errors++;
    end
    write_reg(10'h001, 32'd1);

    // frames
    base = 0;
    for (int f = 0; f < frames; f++) begin
      frame_index = f;
      send_frame(base, base);
      if (stream == 0) begin
        while (results_seen < 9 * (f + 1)) begin
          @(posedge clk);
        end
        report_stats(f);
      end
    end
    while (results_seen < 9 * frames) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (total_score_cycles != 0) begin
      $display("lane_rate over the case %0.4f", real'(total_score_tests) / (real'(LANES) * real'(total_score_cycles)));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
