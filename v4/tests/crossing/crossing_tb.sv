module crossing_tb;

  localparam realtime RESET_NS = 20.0;
  localparam realtime WINDOW_NS = 0.05;
  localparam realtime DEADLINE_NS = 200.0;
  localparam int GROUP_LIMIT = 10;

  localparam int TAKE_IN = 0;
  localparam int COMPLETION = 1;
  localparam int REG_RESET = 0;
  localparam int CORE_RESET = 1;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  real reg_phase = 0.3;

  always #0.5 core_clk = ~core_clk;

  // every window lies at least 150 ps from an edge of the other clock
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

  // host pins, shared by both copies
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [1:0]  latency = 2'd0;

  // the first copy sees the reset after the window edge, the second before it
  logic        old_core_rst_n = 1'b1;
  logic        old_reg_rst_n = 1'b1;
  logic        old_reg_ack;
  logic [31:0] old_reg_rdata;
  logic        old_core_rst_sync_n;
  logic        old_req_valid;
  logic        old_req_we;
  logic [9:0]  old_req_addr;
  logic [31:0] old_req_wdata;
  logic        old_resp_valid;
  logic [31:0] old_resp_rdata;

  logic        new_core_rst_n = 1'b1;
  logic        new_reg_rst_n = 1'b1;
  logic        new_reg_ack;
  logic [31:0] new_reg_rdata;
  logic        new_core_rst_sync_n;
  logic        new_req_valid;
  logic        new_req_we;
  logic [9:0]  new_req_addr;
  logic [31:0] new_req_wdata;
  logic        new_resp_valid;
  logic [31:0] new_resp_rdata;

  port_pair copy_old (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (old_core_rst_n),
    .reg_rst_n       (old_reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (old_reg_ack),
    .reg_rdata       (old_reg_rdata),
    .core_rst_sync_n (old_core_rst_sync_n),
    .req_valid       (old_req_valid),
    .req_we          (old_req_we),
    .req_addr        (old_req_addr),
    .req_wdata       (old_req_wdata),
    .resp_valid      (old_resp_valid),
    .resp_rdata      (old_resp_rdata)
  );

  core_stand_in core_old (
    .clk        (core_clk),
    .rst_n      (old_core_rst_sync_n),
    .latency    (latency),
    .req_valid  (old_req_valid),
    .req_we     (old_req_we),
    .req_addr   (old_req_addr),
    .req_wdata  (old_req_wdata),
    .resp_valid (old_resp_valid),
    .resp_rdata (old_resp_rdata)
  );

  port_pair copy_new (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (new_core_rst_n),
    .reg_rst_n       (new_reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (new_reg_ack),
    .reg_rdata       (new_reg_rdata),
    .core_rst_sync_n (new_core_rst_sync_n),
    .req_valid       (new_req_valid),
    .req_we          (new_req_we),
    .req_addr        (new_req_addr),
    .req_wdata       (new_req_wdata),
    .resp_valid      (new_resp_valid),
    .resp_rdata      (new_resp_rdata)
  );

  core_stand_in core_new (
    .clk        (core_clk),
    .rst_n      (new_core_rst_sync_n),
    .latency    (latency),
    .req_valid  (new_req_valid),
    .req_we     (new_req_we),
    .req_addr   (new_req_addr),
    .req_wdata  (new_req_wdata),
    .resp_valid (new_resp_valid),
    .resp_rdata (new_resp_rdata)
  );

  // flop table of the copy under test
  `include "flops.svh"

  // random numbers
  logic [31:0] rand_state = 32'h6C8E9CF5;

  function automatic int unsigned next_rand(input int unsigned range);
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state % range;
  endfunction

  // scenario
  int          edge_kind;
  int          reset_kind;
  bit          target_we;
  logic [9:0]  target_addr;
  logic [31:0] target_data;
  logic [9:0]  other_addr;
  logic [31:0] other_data;
  string       scenario_name;

  // trial
  bit          pilot;
  bit          group_mode;
  int          group_subset;
  realtime     edge_offset;
  realtime     window_edge;
  realtime     pilot_edge;
  int          trial_errors;
  string       trial_subset;
  bit          trial_mixed;
  int          differing [$];

  // failures by scenario and kind
  int          failures [string];
  string       failure_example [string];
  string       failure_mixed [string];
  int          kind_count [string];
  int          kind_scenarios [string];
  int          failing_trials;
  int          scenario_trials;
  int          total_trials = 0;
  int          total_failing = 0;
  int          vacuous = 0;

  task automatic fail(input string kind, input string detail);
    string key;

    trial_errors++;
    key = {scenario_name, ": ", kind};
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      kind_scenarios[kind] = 0;
    end
    kind_count[kind]++;
    if (!failures.exists(key)) begin
      kind_scenarios[kind]++;
      failures[key] = 0;
      failure_example[key] = $sformatf("%s at %0.2f ns (%s)", detail, $realtime, trial_subset);
    end
    failures[key]++;
    if (!failure_mixed.exists(key) && trial_mixed) begin
      failure_mixed[key] = $sformatf("%s at %0.2f ns (%s)", detail, $realtime, trial_subset);
    end
  endtask

  // host
  bit          host_active = 1'b0;
  bit          host_acked;
  bit          host_we;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  int          host_performs;
  logic [31:0] host_rdata;
  string       host_label;
  realtime     host_raise;
  realtime     last_release = 0;
  event        target_raised;
  realtime     target_raise;

  always @(posedge new_core_rst_n or posedge new_reg_rst_n) begin
    last_release = $realtime;
  end

  task automatic host_access(input bit we, input logic [9:0] addr, input logic [31:0] data, input string label);
    int waited;

    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    host_we = we;
    host_addr = addr;
    host_wdata = data;
    host_label = label;
    host_performs = 0;
    host_acked = 1'b0;
    host_active = 1'b1;
    host_raise = $realtime;
    if (label == "target") begin
      target_raise = $realtime;
      -> target_raised;
    end

    // reg_req stays high through any reset until the acknowledge
    forever begin
      @(posedge reg_clk);
      #0.02;
      if (host_acked) begin
        break;
      end
      if ($realtime > (host_raise > last_release ? host_raise : last_release) + DEADLINE_NS &&
          new_core_rst_n && new_reg_rst_n) begin
        fail($sformatf("%s access not acknowledged", label),
             $sformatf("%s at %h held for %0.0f ns", we ? "write" : "read", addr, DEADLINE_NS));
        #0.08;
        reg_req = 1'b0;
        host_active = 1'b0;
        repeat (4) @(posedge reg_clk);
        return;
      end
    end
    host_rdata = new_reg_rdata;

    #0.08;
    reg_req = 1'b0;
    waited = 0;
    while (new_reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #0.02;
      if (++waited > 4) begin
        fail("reg_ack held after reg_req fell", $sformatf("%s at %h", label, addr));
        break;
      end
    end
    host_active = 1'b0;
  endtask

  // performed accesses of the copy under test
  logic [31:0] shadow [0:1023];
  logic [31:0] perform_expect;
  bit          access_live = 1'b0;
  bit          answer_fresh = 1'b0;
  logic [31:0] answer_data;

  always @(negedge new_core_rst_n or negedge new_reg_rst_n) begin
    access_live = 1'b0;
    answer_fresh = 1'b0;
  end

  always @(posedge core_clk) begin
    if (new_core_rst_sync_n === 1'b1 && new_req_valid === 1'b1) begin
      if (!host_active || new_req_we !== host_we || new_req_addr !== host_addr ||
          (host_we && new_req_wdata !== host_wdata)) begin
        fail("access the host did not request",
             $sformatf("we %b addr %h data %h, host %s we %b addr %h data %h", new_req_we, new_req_addr,
                       new_req_wdata, host_active ? "requests" : "idle", host_we, host_addr, host_wdata));
      end else begin
        host_performs++;
        perform_expect = host_we ? host_wdata : shadow[host_addr];
        if (host_we) begin
          shadow[host_addr] = host_wdata;
        end
        // an access made after a reset asserted is never acknowledged
        access_live = new_core_rst_n && new_reg_rst_n;
      end
    end
    if (new_core_rst_sync_n === 1'b1 && new_resp_valid === 1'b1) begin
      answer_data = new_resp_rdata;
      if (access_live) begin
        answer_fresh = 1'b1;
        access_live = 1'b0;
      end
    end
  end

  // acknowledges of the copy under test
  logic    ack_before;
  logic    core_pin_at_edge;
  logic    reg_pin_at_edge;
  bit      in_window;

  always @(posedge reg_clk) begin
    ack_before = new_reg_ack;
    core_pin_at_edge = new_core_rst_n;
    reg_pin_at_edge = new_reg_rst_n;
    in_window = !pilot && $realtime > window_edge - 0.001 && $realtime < window_edge + 0.001;
    #0.01;
    if (ack_before === 1'b0 && new_reg_ack === 1'b1) begin
      if (!host_active) begin
        fail("acknowledge without a request", "");
      end else if (host_addr == 10'h000) begin
        if (new_reg_rdata[31:8] !== 24'h5A4847) begin
          fail("ID_STATUS read a wrong word", $sformatf("%h", new_reg_rdata));
        end
      end else begin
        if (!reg_pin_at_edge) begin
          fail("acknowledge during reg_rst_n", host_label);
        end
        if (!core_pin_at_edge && !in_window) begin
          fail("acknowledge during core_rst_n", host_label);
        end
        // the window edge may still take the completion that the core gave before the reset
        if (!answer_fresh && !in_window) begin
          fail("acknowledge that the core did not give", host_label);
        end else if (!host_we && (new_reg_rdata !== answer_data || new_reg_rdata !== perform_expect)) begin
          fail("acknowledged read of a mixed word", $sformatf("%s read at %h gives %h, core answered %h, expected %h",
               host_label, host_addr, new_reg_rdata, answer_data, perform_expect));
        end
      end
      answer_fresh = 1'b0;
      host_acked = 1'b1;
    end
  end

  // window edge of the pilot, where the first copy takes the target in or sees its completion
  realtime edge_time;
  realtime ack_edge_time;

  always @(posedge core_clk) begin
    if (pilot && host_label == "target" && edge_kind == TAKE_IN && pilot_edge < 0.0) begin
      if (old_req_valid === 1'b0) begin
        edge_time = $realtime;
        #0.01;
        if (old_req_valid === 1'b1) begin
          pilot_edge = edge_time;
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (pilot && host_label == "target" && edge_kind == COMPLETION && pilot_edge < 0.0) begin
      if (old_reg_ack === 1'b0) begin
        ack_edge_time = $realtime;
        #0.01;
        if (old_reg_ack === 1'b1) begin
          pilot_edge = ack_edge_time;
        end
      end
    end
  end

  // the split: the second copy's reset falls just before the edge, the first copy's just after it
  task automatic window();
    logic [FLOP_BITS-1:0] old_bits;
    logic [FLOP_BITS-1:0] new_bits;
    logic [FLOP_BITS-1:0] mixed;
    bit                   before_edge;
    bit                   hit;
    int                   index;
    int                   choice;
    int                   taken_old;
    int                   taken_new;
    string                old_names;
    string                mixed_names;

    @(target_raised);
    window_edge = target_raise + edge_offset;
    #(window_edge - WINDOW_NS - $realtime);

    sample_flops(old_bits, new_bits);
    for (int v = 0; v < FLOP_VARIABLES; v++) begin
      for (int i = FLOP_FIRST[v]; i < FLOP_FIRST[v] + FLOP_WIDTH[v]; i++) begin
        if (old_bits[i] !== new_bits[i]) begin
          fail("copies differ before the window", flop_name[v]);
          break;
        end
      end
    end
    before_edge = edge_kind == TAKE_IN ? old_req_valid : old_reg_ack;
    if (reset_kind == REG_RESET) begin
      new_reg_rst_n = 1'b0;
    end else begin
      new_core_rst_n = 1'b0;
    end

    // one picosecond after the edge, before any monitor samples the copy
    #(WINDOW_NS + 0.001);
    hit = before_edge === 1'b0 && (edge_kind == TAKE_IN ? old_req_valid : old_reg_ack) === 1'b1;
    if (!hit) begin
      fail("window edge missed", $sformatf("edge at %0.2f ns", window_edge));
    end

    // flops that took different values are set to the first copy's value by subset
    sample_flops(old_bits, new_bits);
    differing.delete();
    for (int v = 0; v < FLOP_VARIABLES; v++) begin
      for (int i = FLOP_FIRST[v]; i < FLOP_FIRST[v] + FLOP_WIDTH[v]; i++) begin
        if (old_bits[i] !== new_bits[i]) begin
          differing.push_back(v);
          break;
        end
      end
    end

    mixed = new_bits;
    foreach (differing[j]) begin
      index = differing[j];
      choice = group_mode ? (group_subset >> j) & 1 : next_rand(3);
      for (int i = FLOP_FIRST[index]; i < FLOP_FIRST[index] + FLOP_WIDTH[index]; i++) begin
        if (choice == 1 || (choice == 2 && next_rand(2) == 1)) begin
          mixed[i] = old_bits[i];
        end
      end
    end

    old_names = "";
    mixed_names = "";
    foreach (differing[j]) begin
      index = differing[j];
      taken_old = 0;
      taken_new = 0;
      for (int i = FLOP_FIRST[index]; i < FLOP_FIRST[index] + FLOP_WIDTH[index]; i++) begin
        if (old_bits[i] !== new_bits[i]) begin
          if (mixed[i] === old_bits[i]) begin
            taken_old++;
          end else begin
            taken_new++;
          end
        end
      end
      if (taken_new == 0) begin
        old_names = {old_names, " ", flop_name[index]};
      end else if (taken_old != 0) begin
        mixed_names = {mixed_names, " ", flop_name[index]};
      end
    end
    trial_mixed = mixed_names != "";
    trial_subset = $sformatf("after the edge, the value without the reset term in:%s; in some bits of:%s",
                             old_names == "" ? " none" : old_names, mixed_names == "" ? " none" : mixed_names);
    flop_load = mixed;
    load_flops();

    #(window_edge - WINDOW_NS + RESET_NS - $realtime);
    new_reg_rst_n = 1'b1;
    new_core_rst_n = 1'b1;
  endtask

  // the first copy's reset follows the second's a window later
  always @(new_core_rst_n) begin
    #(2.0 * WINDOW_NS);
    old_core_rst_n = new_core_rst_n;
  end

  always @(new_reg_rst_n) begin
    #(2.0 * WINDOW_NS);
    old_reg_rst_n = new_reg_rst_n;
  end

  task automatic wait_quiet();
    while (!(new_core_rst_n && new_reg_rst_n && old_core_rst_n && old_reg_rst_n &&
             copy_new.core_rst_sync_n && copy_new.reg_rst_sync_n && copy_new.core_rst_in_reg_n &&
             copy_new.reg_rst_in_core_n)) begin
      @(posedge reg_clk);
    end
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic run_trial();
    logic [9:0]  register;
    logic [31:0] value;

    trial_errors = 0;
    trial_mixed = 1'b0;
    trial_subset = pilot ? "pilot" : "";

    // both copies from a full reset
    @(posedge reg_clk);
    #0.1;
    new_core_rst_n = 1'b0;
    new_reg_rst_n = 1'b0;
    old_core_rst_n = 1'b0;
    old_reg_rst_n = 1'b0;
    #(RESET_NS + 10.0);
    new_core_rst_n = 1'b1;
    new_reg_rst_n = 1'b1;
    old_core_rst_n = 1'b1;
    old_reg_rst_n = 1'b1;
    wait_quiet();

    // the access before the target leaves the complement of its address and words in every held register
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = {i[9:0], 22'h2A5A5A} ^ 32'h3C3C_0000;
    end
    shadow[target_addr] = target_we ? ~target_data : target_data;
    shadow[other_addr] = ~target_data;
    for (int i = 0; i < 1024; i++) begin
      core_old.words[i] = shadow[i];
      core_new.words[i] = shadow[i];
    end
    if (target_we) begin
      host_access(1'b1, other_addr, ~target_data, "setup");
      host_access(1'b0, other_addr, ~target_data, "setup");
    end else begin
      host_access(1'b0, other_addr, ~target_data, "setup");
      host_access(1'b1, other_addr, ~target_data, "setup");
    end

    fork
      host_access(target_we, target_addr, target_data, "target");
      if (!pilot) begin
        window();
      end
    join
    if (!target_we && trial_errors == 0 && host_rdata !== target_data) begin
      fail("target read gives a wrong word", $sformatf("%h", host_rdata));
    end
    if (host_performs > 2) begin
      fail("target performed more than once a reset", $sformatf("%0d times", host_performs));
    end

    // later accesses, without the other reset
    wait_quiet();
    host_access(1'b0, 10'h000, 32'h0, "ID_STATUS");
    if (trial_errors == 0) begin
      if (host_rdata[0] !== 1'b1) begin
        fail("ID_STATUS gives CORE_READY 0", $sformatf("%h", host_rdata));
      end
      register = other_addr ^ 10'h001;
      value = shadow[register] ^ 32'hFFFF_0000;
      host_access(1'b1, register, value, "later write");
      host_access(1'b0, register, 32'h0, "later read");
      if (trial_errors == 0 && host_rdata !== value) begin
        fail("later read gives a wrong word", $sformatf("%h, written %h", host_rdata, value));
      end
      if (target_we) begin
        host_access(1'b0, target_addr, 32'h0, "read back");
        if (trial_errors == 0 && host_rdata !== target_data) begin
          fail("target write lost", $sformatf("reads %h, written %h", host_rdata, target_data));
        end
      end
    end
    if (core_new.collisions != 0) begin
      fail("core access while the previous one is unanswered", $sformatf("%0d", core_new.collisions));
      core_new.collisions = 0;
    end
    core_old.collisions = 0;

    total_trials++;
    scenario_trials++;
    if (trial_errors != 0) begin
      total_failing++;
      failing_trials++;
    end
  endtask

  task automatic run_scenario(input int edge_choice, input int reset_choice, input bit we, input int random_trials);
    int groups;

    edge_kind = edge_choice;
    reset_kind = reset_choice;
    target_we = we;
    // the later write goes to other_addr ^ 1, which must not be ID_STATUS
    target_addr = 10'(1 + next_rand(1021));
    other_addr = ~target_addr;
    void'(next_rand(2));
    target_data = rand_state;
    latency = 2'(next_rand(4));
    scenario_name = $sformatf("%s edge, %s, %s at %h, latency %0d", edge_kind == TAKE_IN ? "take-in" : "completion",
                              reset_kind == REG_RESET ? "reg_rst_n" : "core_rst_n", we ? "write" : "read",
                              target_addr, latency);
    scenario_trials = 0;
    failing_trials = 0;

    pilot = 1'b1;
    pilot_edge = -1.0;
    run_trial();
    if (pilot_edge < 0.0) begin
      fail("no window edge in the pilot", "");
      $display("%s: no window edge", scenario_name);
      return;
    end
    edge_offset = pilot_edge - target_raise;
    pilot = 1'b0;

    // every subset of the differing variables, then random subsets by bit
    group_mode = 1'b1;
    group_subset = 0;
    run_trial();
    groups = differing.size();
    if (groups == 0) begin
      vacuous++;
    end
    if (groups <= GROUP_LIMIT) begin
      for (int subset = 1; subset < (1 << groups); subset++) begin
        group_subset = subset;
        run_trial();
      end
    end
    group_mode = 1'b0;
    for (int n = 0; n < random_trials; n++) begin
      run_trial();
    end

    $display("%s: %0d differing variables, %0d trials, %0d failing", scenario_name, groups, scenario_trials,
             failing_trials);
  endtask

  int unsigned seed;
  int          configurations = 4;
  int          random_trials = 128;

  initial begin

    if ($value$plusargs("seed=%d", seed)) begin
      rand_state = rand_state ^ (seed * 32'h9E3779B9);
    end
    void'($value$plusargs("configurations=%d", configurations));
    void'($value$plusargs("random_trials=%d", random_trials));
    $display("flops: %0d variables, %0d bits", FLOP_VARIABLES, FLOP_BITS);

    // watchdog, at 2 us a trial
    fork
      begin
        #(configurations * 8 * ((1 << GROUP_LIMIT) + random_trials + 2) * 2000.0);
        $display("CROSSING FAIL: watchdog");
        $error("watchdog");
        $finish;
      end
    join_none

    for (int n = 0; n < configurations; n++) begin
      for (int edge_choice = TAKE_IN; edge_choice <= COMPLETION; edge_choice++) begin
        for (int reset_choice = REG_RESET; reset_choice <= CORE_RESET; reset_choice++) begin
          for (int we = 0; we < 2; we++) begin
            run_scenario(edge_choice, reset_choice, 1'(we), random_trials);
          end
        end
      end
    end

    foreach (failures[key]) begin
      $display("%s: %0d times, first %s", key, failures[key], failure_example[key]);
      if (failure_mixed.exists(key)) begin
        $display("  first with a word taken in part: %s", failure_mixed[key]);
      end
    end
    foreach (kind_count[kind]) begin
      $display("FAIL %s: %0d times in %0d scenarios", kind, kind_count[kind], kind_scenarios[kind]);
    end
    $display("trials %0d, failing %0d, scenarios without a differing flop %0d", total_trials, total_failing, vacuous);
    if (total_failing == 0 && failures.size() == 0 && vacuous == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL");
      $error("%0d failing trials", total_failing);
    end
    $finish;
  end

endmodule
