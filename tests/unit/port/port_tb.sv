module port_tb;

  localparam logic [31:0] ID_VALUE = 32'h5A484710;
  localparam int STUB_WORDS = 16;
  localparam real RESET_NS = 20.0;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  real reg_phase = 0.3;

  always #0.5 core_clk = ~core_clk;

  // the phase keeps every reset edge of the bench at least 50 ps from a clock edge
  initial begin
    void'($value$plusargs("reg_phase=%f", reg_phase));
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // pins
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_rst_sync_n;
  logic        reg_rst_sync_n;
  logic        core_rst_in_reg_n;
  logic        reg_rst_in_core_n;
  logic        request_toggle;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        complete_toggle;
  logic [31:0] complete_rdata;
  logic        req_valid;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  // crossing under test
  hge_reset_sync u_core_reset_sync (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_sync_n));
  hge_reset_sync u_reg_reset_sync (.clk(reg_clk), .arst_n(reg_rst_n), .rst_n(reg_rst_sync_n));
  hge_reset_sync u_core_reset_to_reg (.clk(reg_clk), .arst_n(core_rst_n), .rst_n(core_rst_in_reg_n));
  hge_reset_sync u_reg_reset_to_core (.clk(core_clk), .arst_n(reg_rst_n), .rst_n(reg_rst_in_core_n));

  hge_regport u_regport (
    .clk             (reg_clk),
    .rst_n           (reg_rst_sync_n),
    .core_rst_n      (core_rst_in_reg_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_toggle  (request_toggle),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .complete_toggle (complete_toggle),
    .complete_rdata  (complete_rdata)
  );

  hge_regport_core u_regport_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .reg_rst_n       (reg_rst_in_core_n),
    .request_toggle  (request_toggle),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .complete_toggle (complete_toggle),
    .complete_rdata  (complete_rdata),
    .req_valid       (req_valid),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata)
  );

  // random numbers
  logic [31:0] rand_state = 32'h2545F491;

  function automatic int unsigned next_rand(input int unsigned range);
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state % range;
  endfunction

  function automatic logic [31:0] random_word();
    void'(next_rand(2));
    return rand_state;
  endfunction

  // errors
  int errors = 0;
  string fault = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  function automatic logic [31:0] reset_value(input int index);
    return 32'hA5000000 | (index * 32'h00011111);
  endfunction

  // register stub, answers one to four cycles after the access and now and then 20 to 51 cycles after it
  logic [31:0] stub_regs [0:STUB_WORDS-1];
  logic        stub_pending;
  logic [5:0]  stub_wait;
  logic [31:0] stub_data;
  bit          fault_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      for (int i = 0; i < STUB_WORDS; i++) begin
        stub_regs[i] <= reset_value(i);
      end
      stub_pending <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      if (req_valid) begin
        if (stub_pending) begin
          fail("core access while the previous one is unanswered");
        end
        if (req_addr == 10'h000) begin
          fail("ID_STATUS reached the core");
        end
        if (req_we && req_addr < STUB_WORDS) begin
          stub_regs[req_addr] <= req_wdata;
        end
        stub_data <= (!req_we && req_addr < STUB_WORDS) ? stub_regs[req_addr] : 32'h0;
        if (fault_armed && !req_we && req_addr < STUB_WORDS) begin
          stub_data <= ~stub_regs[req_addr];
          fault_armed <= 1'b0;
        end
        stub_wait <= (next_rand(8) == 0) ? 6'(20 + next_rand(32)) : 6'(next_rand(4));
        stub_pending <= 1'b1;
      end else if (stub_pending) begin
        if (stub_wait == 0) begin
          resp_valid <= 1'b1;
          resp_rdata <= stub_data;
          stub_pending <= 1'b0;
        end else begin
          stub_wait <= stub_wait - 6'd1;
        end
      end
    end
  end

  // expected register contents, kept apart from the stub
  logic [31:0] shadow [0:STUB_WORDS-1];

  // host request record
  bit          host_active = 1'b0;
  logic        host_we;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  int          host_resets;
  int          host_accesses;
  bit          prev_valid = 1'b0;
  logic        prev_we;
  logic [9:0]  prev_addr;
  logic [31:0] prev_wdata;
  realtime     prev_end;
  realtime     host_raise;
  realtime     quiet_since = 0;

  // freshness of the answer that an acknowledge may carry
  bit          access_live = 1'b0;
  logic [31:0] access_expect;
  bit          fresh = 1'b0;
  logic [31:0] fresh_data;
  logic [31:0] fresh_expect;

  // statistics
  int accesses_total = 0;
  int acks_total = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int id_checked = 0;
  int restarted = 0;
  realtime access_time;
  realtime answer_time;
  int lat_req_min = 1000;
  int lat_req_max = 0;
  int lat_ack_min = 1000;
  int lat_ack_max = 0;
  int lat_answer_min = 1000;
  int lat_answer_max = 0;

  always @(negedge core_rst_n) begin
    access_live = 1'b0;
    fresh = 1'b0;
    for (int i = 0; i < STUB_WORDS; i++) begin
      shadow[i] = reset_value(i);
    end
    if (host_active) begin
      host_resets++;
    end
  end

  always @(negedge reg_rst_n) begin
    access_live = 1'b0;
    fresh = 1'b0;
    if (host_active) begin
      host_resets++;
    end
    #0.01;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack not forced low when reg_rst_n asserted");
    end
  end

  always @(posedge core_rst_n or posedge reg_rst_n) begin
    quiet_since = $realtime;
  end

  // core side monitor
  always @(posedge core_clk) begin
    if (!reg_rst_n && reg_ack !== 1'b0) begin
      fail("reg_ack high during reg_rst_n");
    end
    if (core_rst_sync_n && req_valid) begin
      accesses_total++;
      if (host_active && req_addr == host_addr && req_we == host_we && (!req_we || req_wdata == host_wdata)) begin
        host_accesses++;
        if (host_accesses > 1) begin
          restarted++;
        end
      end else if (prev_valid && $realtime - prev_end < 4.0 && req_addr == prev_addr && req_we == prev_we &&
                   (!req_we || req_wdata == prev_wdata)) begin
        $display("note at %0.2f ns: access of an abandoned request completed in the core", $realtime);
      end else begin
        fail($sformatf("phantom or misdirected access: we %0b addr %h data %h", req_we, req_addr, req_wdata));
      end
      if (req_addr < STUB_WORDS) begin
        access_expect = req_we ? req_wdata : shadow[req_addr];
        if (req_we) begin
          shadow[req_addr] = req_wdata;
        end
      end else begin
        access_expect = req_we ? req_wdata : 32'h0;
      end
      // an access made after either reset asserted is never acknowledged
      access_live = core_rst_n && reg_rst_n;
      access_time = $realtime;
    end
    if (core_rst_sync_n && resp_valid && access_live) begin
      fresh = 1'b1;
      fresh_data = resp_rdata;
      fresh_expect = access_expect;
      access_live = 1'b0;
      answer_time = $realtime;
    end
  end

  // acknowledge monitor
  logic    ack_before;
  logic    core_pin_at_edge;
  logic    reg_pin_at_edge;
  logic    core_pin_history [0:3];
  int      cycles;

  always @(posedge reg_clk) begin
    ack_before = reg_ack;
    core_pin_at_edge = core_rst_n;
    reg_pin_at_edge = reg_rst_n;
    for (int i = 3; i > 0; i--) begin
      core_pin_history[i] = core_pin_history[i - 1];
    end
    core_pin_history[0] = core_rst_n;
    #0.01;
    if (ack_before === 1'b0 && reg_ack === 1'b1) begin
      acks_total++;
      if (!reg_pin_at_edge) begin
        fail("acknowledge during reg_rst_n");
      end
      if (!host_active) begin
        fail("acknowledge without a request");
      end else if (host_addr == 10'h000) begin
        id_checked++;
        if (reg_rdata[31:1] != ID_VALUE[31:1]) begin
          fail($sformatf("ID_STATUS read %h", reg_rdata));
        end
        if ((!core_pin_history[0] || !core_pin_history[1]) && reg_rdata[0]) begin
          fail("CORE_READY set while the core is in reset");
        end
        if (core_pin_history[0] && core_pin_history[1] && core_pin_history[2] && !reg_rdata[0]) begin
          fail("CORE_READY clear while the core runs");
        end
        if (host_accesses != 0) begin
          fail("ID_STATUS made a core access");
        end
      end else begin
        if (!core_pin_at_edge || !core_rst_sync_n) begin
          fail("core access acknowledged during core_rst_n");
        end
        if (!fresh) begin
          fail("acknowledge without a core answer since the last reset");
        end else if (!host_we) begin
          reads_checked++;
          if (reg_rdata != fresh_data || reg_rdata != fresh_expect) begin
            fail($sformatf("read at %h: acknowledged %h, core answered %h, expected %h", host_addr,
                           reg_rdata, fresh_data, fresh_expect));
          end
        end else begin
          writes_checked++;
          if (host_addr < STUB_WORDS && shadow[host_addr] != host_wdata) begin
            fail($sformatf("write to %h not in place", host_addr));
          end
        end
        if (host_accesses < 1 || host_accesses > 1 + host_resets) begin
          fail($sformatf("%0d core accesses for one request with %0d resets", host_accesses, host_resets));
        end
        if (host_resets == 0 && $realtime - quiet_since > 100.0 && host_accesses == 1) begin
          cycles = int'(access_time - host_raise - 4.0);
          if (cycles < lat_req_min) lat_req_min = cycles;
          if (cycles > lat_req_max) lat_req_max = cycles;
          if (answer_time - access_time < 2.5) begin
            cycles = int'(($realtime - 0.01 - access_time) / 4.0 + 0.499);
            if (cycles < lat_ack_min) lat_ack_min = cycles;
            if (cycles > lat_ack_max) lat_ack_max = cycles;
          end
          cycles = int'(($realtime - 0.01 - answer_time) / 4.0 + 0.499);
          if (cycles < lat_answer_min) lat_answer_min = cycles;
          if (cycles > lat_answer_max) lat_answer_max = cycles;
        end
      end
      fresh = 1'b0;
    end
  end

  // host
  bit abandon_on_reset = 1'b0;

  task automatic host_request(input logic we, input logic [9:0] addr, input logic [31:0] data);
    realtime deadline;

    // pins change 100 ps after the edge, as from a host flop
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    host_we = we;
    host_addr = addr;
    host_wdata = data;
    host_resets = 0;
    host_accesses = 0;
    host_active = 1'b1;
    fresh = 1'b0;
    host_raise = $realtime - 0.1;

    // hold until acknowledged
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
      if (abandon_on_reset && !reg_rst_n) begin
        prev_valid = 1'b1;
        prev_we = host_we;
        prev_addr = host_addr;
        prev_wdata = host_wdata;
        prev_end = $realtime;
        host_active = 1'b0;
        #0.1;
        reg_req = 1'b0;
        return;
      end
      deadline = (host_raise > quiet_since ? host_raise : quiet_since) + 200.0;
      if ($realtime > deadline && core_rst_n && reg_rst_n) begin
        fail($sformatf("request at %h not acknowledged", addr));
        host_active = 1'b0;
        #0.1;
        reg_req = 1'b0;
        return;
      end
    end

    #0.1;
    reg_req = 1'b0;
    host_active = 1'b0;
    prev_valid = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic random_request();
    int unsigned choice;
    logic [9:0] addr;

    choice = next_rand(16);
    if (choice == 0) begin
      addr = 10'h000;
    end else if (choice == 1) begin
      addr = 10'h200 | 10'(next_rand(512));
    end else begin
      addr = 10'(1 + next_rand(STUB_WORDS - 1));
    end
    host_request(1'(next_rand(2)), addr, random_word());
  endtask

  // reset pulse by kind (0 reg, 1 core, 2 both, 3 both overlapped)
  task automatic reset_pulse(input int kind, input real length);
    case (kind)
      0: begin
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
      end
      1: begin
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
      2: begin
        reg_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b0;
        #(length / 2.0 + 0.25);
        reg_rst_n = 1'b0;
        #(length / 2.0 - 0.25);
        core_rst_n = 1'b1;
        #(length / 2.0 + 0.25);
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic wait_quiet();
    while (!core_rst_n || !reg_rst_n || !core_rst_sync_n || !reg_rst_sync_n) begin
      @(posedge reg_clk);
    end
  endtask

  // reset offsets are 0.1 ns plus multiples of 0.25 ns from a reg_clk edge
  task automatic sweep(input int kind, input int steps, input bit abandon);
    for (int step = 0; step < steps; step++) begin
      abandon_on_reset = abandon;
      fork
        host_request(1'(step % 2), 10'(1 + next_rand(STUB_WORDS - 1)), random_word());
        begin
          @(posedge reg_clk);
          #(0.1 + 0.25 * step);
          reset_pulse(kind, RESET_NS);
        end
      join
      abandon_on_reset = 1'b0;

      // an access in the first cycle after the reset has ended
      random_request();
    end
  endtask

  task automatic random_traffic(input int count, input bit with_resets);
    for (int n = 0; n < count; n++) begin
      if (with_resets && next_rand(4) == 0) begin
        abandon_on_reset = 1'(next_rand(2));
        fork
          random_request();
          begin
            @(posedge reg_clk);
            #(0.1 + 0.25 * next_rand(200));
            reset_pulse(int'(next_rand(4)), RESET_NS + 4.0 * next_rand(3));
          end
        join
        abandon_on_reset = 1'b0;
      end else begin
        random_request();
      end
      repeat (next_rand(3)) @(posedge reg_clk);
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int unsigned seed;

    if ($value$plusargs("seed=%d", seed)) begin
      rand_state = rand_state ^ (seed * 32'h9E3779B9);
    end
    void'($value$plusargs("fault=%s", fault));
    for (int i = 0; i < STUB_WORDS; i++) begin
      shadow[i] = reset_value(i);
    end
    for (int i = 0; i < 4; i++) begin
      core_pin_history[i] = 1'b0;
    end

    #0.05;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #30.05;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_quiet();

    random_traffic(300, 1'b0);
    if (fault == "data") begin
      fault_armed = 1'b1;
      repeat (8) host_request(1'b0, 10'h003, 32'h0);
    end

    for (int kind = 0; kind < 4; kind++) begin
      sweep(kind, 200, 1'b0);
    end
    sweep(0, 200, 1'b1);
    sweep(3, 200, 1'b1);
    random_traffic(1500, 1'b1);
    random_traffic(50, 1'b0);

    $display("accesses %0d, acknowledges %0d, reads checked %0d, writes checked %0d, ID_STATUS %0d, restarted %0d",
             accesses_total, acks_total, reads_checked, writes_checked, id_checked, restarted);
    $display("latency reg_req sampled to core access %0d..%0d core_clk cycles", lat_req_min, lat_req_max);
    $display("latency core access answered next cycle to reg_ack %0d..%0d reg_clk cycles", lat_ack_min, lat_ack_max);
    $display("latency core answer to reg_ack %0d..%0d reg_clk cycles", lat_answer_min, lat_answer_max);
    if (errors == 0 && reads_checked > 0 && writes_checked > 0 && id_checked > 0 && restarted > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
