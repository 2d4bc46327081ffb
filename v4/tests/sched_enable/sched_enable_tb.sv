`timescale 1ns/1ps

module sched_enable_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.37;
  localparam real RESET_NS = 20.0;
  // inputs and triggers act this long after a core_clk edge, once its flops have settled
  localparam real SETTLE = 0.02;
  localparam real ACCESS_TIMEOUT_NS = 20000.0;
  localparam int SCHEDULE_WORDS = 16;
  localparam int FRAME_BEATS = 32;
  localparam logic [9:0] ID_STATUS = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] AREA_MIN = 10'h005;
  localparam logic [9:0] MAX_DRAWS = 10'h006;
  localparam logic [9:0] STOP_LOG = 10'h007;
  localparam logic [9:0] SCHED_LEN = 10'h009;
  localparam logic [9:0] SCHEDULE = 10'h100;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] match_tdata = '0;
  logic match_tvalid = 1'b0;
  logic match_tlast = 1'b0;
  logic match_tready;
  logic [31:0] result_tdata;
  logic result_tvalid;
  logic result_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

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
    .result_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  wire ce_in = dut.u_core.u_sched.u_ram.ce_in;
  wire we_in = dut.u_core.u_sched.u_ram.we_in;
  wire sampler_read = dut.u_core.u_sched.sp_rd_en;
  wire register_request = dut.u_core.u_sched.reg_req;

  int errors = 0;
  int ce_changes = 0;
  int we_changes = 0;
  int resets = 0;
  int ce_hits = 0;
  int we_hits = 0;
  logic [31:0] schedule [SCHEDULE_WORDS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 8)
      $display("SCHED ENABLE FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  initial begin
    #(CORE_PERIOD / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // enable monitor
  realtime last_edge = -1.0;
  bit monitoring = 1'b0;

  always @(posedge core_clk)
    last_edge = $realtime;

  always @(ce_in)
    if (monitoring && $realtime != last_edge) begin
      ce_changes++;
      fail($sformatf("ce_in changed to %b %0.3f ns after the core_clk edge at %0.3f ns", ce_in, $realtime - last_edge,
                     last_edge));
    end

  always @(we_in)
    if (monitoring && $realtime != last_edge) begin
      we_changes++;
      fail($sformatf("we_in changed to %b %0.3f ns after the core_clk edge at %0.3f ns", we_in, $realtime - last_edge,
                     last_edge));
    end

  // register port host
  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    realtime started;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    started = $realtime;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if ($realtime - started > ACCESS_TIMEOUT_NS) begin
        fail($sformatf("access to %h not acknowledged", address));
        break;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if ($realtime - started > 2.0 * ACCESS_TIMEOUT_NS) begin
        fail($sformatf("acknowledge of %h never fell", address));
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_core_ready();
    logic [31:0] word;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ID_STATUS, word);
      if (word[0] === 1'b1)
        return;
    end
    fail("CORE_READY never rose");
  endtask

  // The pool grows by one match at every draw, so the sampler fetches a word before each draw.
  task automatic configure();
    reg_write(AREA_MIN, 32'd0);
    reg_write(MAX_DRAWS, 32'd12);
    reg_write(STOP_LOG, 32'hFFFF);
    reg_write(SCHED_LEN, SCHEDULE_WORDS);
    reg_write(CTRL, 32'd1);
  endtask

  task automatic check_schedule(input string context_text);
    logic [31:0] word;
    for (int index = 0; index < SCHEDULE_WORDS; index++) begin
      reg_read(SCHEDULE + 10'(index), word);
      if (word !== schedule[index])
        fail($sformatf("SCHEDULE[%0d] reads %h, written %h, %s", index, word, schedule[index], context_text));
    end
  endtask

  // matches of a translation, spread so that no three are collinear
  task automatic send_frame();
    logic signed [15:0] x, y;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      x = 16'((beat * 7919) % 50000 - 25000);
      y = 16'((beat * beat * 977) % 50000 - 25000);
      @(negedge core_clk);
      match_tdata = {y - 16'sd300, x + 16'sd200, y, x};
      match_tvalid = 1'b1;
      match_tlast = beat == FRAME_BEATS - 1;
      @(posedge core_clk);
      while (match_tready !== 1'b1)
        @(posedge core_clk);
    end
    @(negedge core_clk);
    match_tvalid = 1'b0;
    match_tlast = 1'b0;
  endtask

  // core_rst_n falls between two edges and is held for the minimum length
  task automatic core_reset_at(input real offset);
    #(offset - SETTLE);
    if (ce_in === 1'b1)
      ce_hits++;
    if (we_in === 1'b1)
      we_hits++;
    resets++;
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // edges after which the sampler reads the schedule (0) or a register access reaches it (1)
  task automatic wait_accesses(input int kind, input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge core_clk);
      #(SETTLE);
      if ((kind == 0 ? sampler_read : register_request) === 1'b1)
        seen++;
    end
  endtask

  task automatic wait_edges(input int count);
    if (count > 0) begin
      repeat (count)
        @(posedge core_clk);
      #(SETTLE);
    end
  endtask

  task automatic finish_trial(input string context_text);
    match_tvalid = 1'b0;
    match_tlast = 1'b0;
    wait_core_ready();
    check_schedule(context_text);
  endtask

  real offsets [6] = '{0.05, 0.2, 0.4, 0.6, 0.8, 0.95};

  initial begin
    logic [31:0] word;
    string context_text;
    bit written;

    // both resets from the start
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_core_ready();
    for (int index = 0; index < SCHEDULE_WORDS; index++) begin
      schedule[index] = {20'(index + 1), 12'(5 + index)};
      reg_write(SCHEDULE + 10'(index), schedule[index]);
    end
    check_schedule("before the first reset");
    monitoring = 1'b1;

    // reset around sampler reads during an estimation
    for (int read = 1; read <= 4; read++)
      for (int delay = 0; delay < 3; delay++)
        foreach (offsets[i]) begin
          context_text = $sformatf("after a reset %0.2f ns into cycle %0d after sampler read %0d", offsets[i], delay,
                                   read);
          configure();
          fork
            send_frame();
          join_none
          wait_accesses(0, read);
          wait_edges(delay);
          core_reset_at(offsets[i]);
          disable fork;
          finish_trial(context_text);
        end

    // reset around schedule writes, with the core idle and during an estimation
    for (int busy = 0; busy < 2; busy++)
      for (int delay = 0; delay < 4; delay++)
        foreach (offsets[i]) begin
          int index;
          index = (resets * 5) % SCHEDULE_WORDS;
          schedule[index] = {schedule[index][31:12], schedule[index][11:0] ^ 12'h5A5};
          context_text = $sformatf("after a reset %0.2f ns into cycle %0d after the write of SCHEDULE[%0d]%s",
                                   offsets[i], delay, index, busy ? " during an estimation" : "");
          configure();
          if (busy) begin
            fork
              send_frame();
            join_none
            wait_accesses(0, 2);
          end
          written = 1'b0;
          fork
            begin
              reg_write(SCHEDULE + 10'(index), schedule[index]);
              written = 1'b1;
            end
          join_none
          wait_accesses(1, 1);
          wait_edges(delay);
          core_reset_at(offsets[i]);
          // the write is performed anew after the reset, since reg_req is still high
          wait (written);
          disable fork;
          finish_trial(context_text);
        end

    reg_read(STATUS, word);
    $display("sched enable: %0d core resets, %0d with ce_in high, %0d with we_in high, %0d and %0d changes between edges",
             resets, ce_hits, we_hits, ce_changes, we_changes);
    if (ce_hits < 20 || we_hits < 6)
      fail("too few resets met an access of the schedule SRAM");
    if (errors == 0)
      $display("SCHED ENABLE PASS");
    else
      $display("SCHED ENABLE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("SCHED ENABLE FAIL: watchdog at %0.0f ns, %0d resets", $realtime, resets);
    $finish;
  end

endmodule
