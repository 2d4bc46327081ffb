module tb_sampler;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;

  logic        start = 1'b0;
  logic [11:0] frame_n = '0;
  logic [31:0] cfg_seed = '0;
  logic [8:0]  cfg_sched_len = '0;
  logic [15:0] cfg_max_draws = '0;
  logic        draw_req = 1'b0;
  logic        draw_valid;
  logic [47:0] draw_idx;
  logic        exhausted;
  logic [15:0] draws;

  logic        sp_rd_en;
  logic [7:0]  sp_rd_addr;
  logic [31:0] sp_rd_data;
  logic        sp_rd_valid;

  always #0.5 clk = ~clk;

  // stimulus moves just after the edge, so no input races the sampling edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  hge_sched_mem u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .sp_rd_en    (sp_rd_en),
    .sp_rd_addr  (sp_rd_addr),
    .sp_rd_data  (sp_rd_data),
    .sp_rd_valid (sp_rd_valid)
  );

  hge_sampler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .frame_n       (frame_n),
    .cfg_seed      (cfg_seed),
    .cfg_sched_len (cfg_sched_len),
    .cfg_max_draws (cfg_max_draws),
    .draw_req      (draw_req),
    .draw_valid    (draw_valid),
    .draw_idx      (draw_idx),
    .exhausted     (exhausted),
    .draws         (draws),
    .sp_rd_en      (sp_rd_en),
    .sp_rd_addr    (sp_rd_addr),
    .sp_rd_data    (sp_rd_data),
    .sp_rd_valid   (sp_rd_valid)
  );

  logic [63:0] vectors [0:131071];
  int          position = 0;
  int          errors = 0;
  int          cycle = 0;
  logic [31:0] schedule [256];
  int          schedule_words = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] take();
    take = vectors[position];
    position++;
  endfunction

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    tick();
    reg_req <= 1'b0;
    do begin
      tick();
    end while (!reg_done);
    result = reg_rdata;
    reg_we <= 1'bx;
    reg_addr <= 8'hx;
    reg_wdata <= 32'hx;
  endtask

  // draws in flight: at most two allowed ahead, as the control's queue reserves
  int requested = 0;
  int received = 0;
  int latency_sum = 0;
  int latency_count = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int request_cycle [$];
  logic request_alone [$];

  always @(posedge clk) begin
    if (rst_n && draw_valid) begin
      int issued;
      received++;
      issued = request_cycle.pop_front();
      if (request_alone.pop_front()) begin
        latency_sum += cycle - issued;
        latency_count++;
        if (cycle - issued < latency_min) latency_min = cycle - issued;
        if (cycle - issued > latency_max) latency_max = cycle - issued;
      end
    end
  end

  task automatic run_case(input int number);
    logic [31:0] seed;
    int          length;
    int          total;
    int          limit;
    int          words;
    logic [31:0] readback;
    logic [47:0] expected;
    seed = 32'(take());
    length = int'(take());
    total = int'(take());
    limit = int'(take());
    words = int'(take());
    for (int i = 0; i < words; i++) begin
      schedule[i] = 32'(take());
      reg_access(1'b1, 8'(i), schedule[i], readback);
    end
    schedule_words = words;

    cfg_seed <= seed;
    cfg_sched_len <= 9'(length);
    cfg_max_draws <= 16'(limit);
    frame_n <= 12'(total);
    if ($test$plusargs("bad") && number == 3) begin
      cfg_seed <= seed ^ 32'h1;
    end
    start <= 1'b1;
    tick();
    start <= 1'b0;
    // restart while the first schedule read is in flight
    repeat (number % 3) tick();
    start <= 1'b1;
    tick();
    start <= 1'b0;

    requested = 0;
    received = 0;
    request_cycle.delete();
    request_alone.delete();
    fork
      begin
        while (requested < limit) begin
          if (requested - received < 2 && $urandom_range(3) != 0) begin
            draw_req <= 1'b1;
            request_cycle.push_back(cycle);
            request_alone.push_back(requested == received && !(draw_valid && rst_n));
            requested++;
          end else begin
            draw_req <= 1'b0;
          end
          tick();
        end
        draw_req <= 1'b0;
      end
      begin
        for (int d = 0; d < limit; d++) begin
          do begin
            tick();
          end while (!draw_valid);
          expected = 48'(take());
          if (draw_idx !== expected || draws !== 16'(d + 1)) begin
            $error("case %0d draw %0d: %h, expected %h (draws %0d)", number, d, draw_idx, expected, draws);
            errors++;
          end
        end
      end
      begin
        // register reads compete with the sampler's schedule reads
        for (int i = 0; i < words; i++) begin
          reg_access(1'b0, 8'(i), 32'd0, readback);
          if (readback !== schedule[i]) begin
            $error("schedule word %0d read back %h, expected %h", i, readback, schedule[i]);
            errors++;
          end
        end
      end
    join
    repeat (3) tick();
    if (exhausted !== 1'b1 || draws !== 16'(limit)) begin
      $error("case %0d: exhausted %b with %0d draws, limit %0d", number, exhausted, draws, limit);
      errors++;
    end
    // no draw past the limit
    draw_req <= 1'b1;
    tick();
    draw_req <= 1'b0;
    repeat (40) begin
      tick();
      if (draw_valid) begin
        $error("case %0d: draw beyond the limit", number);
        errors++;
      end
    end
  endtask

  // control outputs known from the first edge in reset
  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({draw_valid, exhausted, draws, sp_rd_en, sp_rd_valid, reg_done})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    string path;
    int count;
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("no +vectors= file given");
      $fatal(1);
    end
    $readmemh(path, vectors);
    repeat (22) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
    count = int'(take());
    for (int i = 0; i < count; i++) begin
      run_case(i);
    end
    $display("sampler: %0d cases, draw_req to draw_valid %0d..%0d cycles, mean %0.1f", count, latency_min,
             latency_max, real'(latency_sum) / latency_count);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $fatal(1);
  end

endmodule
