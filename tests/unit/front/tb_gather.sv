module tb_gather;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [7:0]   wr_en = '0;
  logic [7:0]   wr_row = '0;
  logic [63:0]  wr_data = '0;
  logic [7:0]   sc_rd_en = '0;
  logic [7:0]   sc_rd_row = '0;

  logic [7:0]   ga_rd_req;
  logic [63:0]  ga_rd_row;
  logic [7:0]   ga_rd_grant;
  logic [511:0] rd_data;
  logic [7:0]   rd_valid_sc;
  logic [7:0]   rd_valid_ga;

  logic         draw_valid = 1'b0;
  logic [47:0]  draw_idx = '0;
  logic         slot_we;
  logic [1:0]   slot_sel;
  logic [63:0]  slot_data;
  logic         slots_free = 1'b1;
  logic         sample_ready;
  logic         attempt_start = 1'b0;

  always #0.5 clk = ~clk;

  // stimulus moves just after the edge, so no input races the sampling edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  for (genvar b = 0; b < 8; b++) begin : g_bank
    hge_match_bank #(.BANK(b)) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .wr_en       (wr_en[b]),
      .wr_row      (wr_row),
      .wr_data     (wr_data),
      .sc_rd_en    (sc_rd_en[b]),
      .sc_rd_row   (sc_rd_row),
      .ga_rd_req   (ga_rd_req[b]),
      .ga_rd_row   (ga_rd_row[8*b +: 8]),
      .ga_rd_grant (ga_rd_grant[b]),
      .rd_data     (rd_data[64*b +: 64]),
      .rd_valid_sc (rd_valid_sc[b]),
      .rd_valid_ga (rd_valid_ga[b])
    );
  end

  hge_gather dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .draw_valid    (draw_valid),
    .draw_idx      (draw_idx),
    .ga_rd_req     (ga_rd_req),
    .ga_rd_row     (ga_rd_row),
    .ga_rd_grant   (ga_rd_grant),
    .rd_data       (rd_data),
    .rd_valid_ga   (rd_valid_ga),
    .slot_we       (slot_we),
    .slot_sel      (slot_sel),
    .slot_data     (slot_data),
    .slots_free    (slots_free),
    .sample_ready  (sample_ready),
    .attempt_start (attempt_start)
  );

  int          errors = 0;
  int          cycle = 0;
  logic [63:0] records [2048];
  logic [63:0] slots [4];
  int          grant_cycle [8];
  int          read_max = 0;
  int          read_hist [8];
  logic        check_latency = 1'b1;
  logic        scoring = 1'b0;
  logic        free_toggle = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // solver stand-in: slot register and slots_free
  always @(posedge clk) begin
    if (rst_n && slot_we) begin
      int bank;
      if (!slots_free) begin
        $error("slot written while slots_free is low");
        errors++;
      end
      slots[slot_sel] <= slot_data;
      bank = int'(dut.sample_idx[12*slot_sel +: 3]);
      if (bank >= 0) begin
        int latency;
        latency = cycle + 1 - grant_cycle[bank];
        if (check_latency && latency < 8) read_hist[latency]++;
        if (check_latency && latency > read_max) read_max = latency;
        if (check_latency && latency > 5) begin
          $error("bank %0d read to slot register took %0d cycles", bank, latency);
          errors++;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (rst_n && ga_rd_grant[b]) begin
        grant_cycle[b] = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        if (ga_rd_grant[b] && (sc_rd_en[b] || wr_en[b])) begin
          $error("gather granted on busy bank %0d", b);
          errors++;
        end
      end
    end
  end

  // scoring traffic: each bank once every four cycles, two banks a cycle
  always @(posedge clk) begin
    if (scoring) begin
      int phase;
      phase = cycle % 4;
      sc_rd_en <= (8'd1 << (2 * phase)) | (8'd1 << (2 * phase + 1));
      sc_rd_row <= 8'($urandom);
    end else begin
      sc_rd_en <= '0;
    end
    if (free_toggle) begin
      slots_free <= ($urandom_range(3) != 0);
    end
  end

  task automatic load_banks();
    for (int i = 0; i < 2048; i++) begin
      records[i] = {$urandom, $urandom};
      wr_en <= 8'd1 << (i % 8);
      wr_row <= 8'(i / 8);
      wr_data <= records[i];
      tick();
    end
    wr_en <= '0;
    tick();
  endtask

  function automatic logic [47:0] random_draw(input int n);
    int picked [4];
    for (int j = 0; j < 4; j++) begin
      logic fresh;
      do begin
        picked[j] = $urandom_range(n - 1);
        fresh = 1'b1;
        for (int k = 0; k < j; k++) begin
          if (picked[k] == picked[j]) fresh = 1'b0;
        end
      end while (!fresh);
    end
    return {12'(picked[3]), 12'(picked[2]), 12'(picked[1]), 12'(picked[0])};
  endfunction

  // samples in draw order, checked at attempt_start
  logic [47:0] expected_draws [$];
  int          attempts = 0;
  int          ready_sum = 0;
  int          ready_count = 0;
  int          ready_min = 1 << 30;
  int          ready_max = 0;

  task automatic attempt();
    logic [47:0] draw;
    while (!sample_ready) begin
      tick();
    end
    repeat ($urandom_range(3)) tick();
    draw = expected_draws.pop_front();
    for (int j = 0; j < 4; j++) begin
      if (slots[j] !== records[draw[12*j +: 12]]) begin
        $error("attempt %0d slot %0d: %h, expected record %0d = %h", attempts, j, slots[j], draw[12*j +: 12],
               records[draw[12*j +: 12]]);
        errors++;
      end
    end
    attempt_start <= 1'b1;
    tick();
    attempt_start <= 1'b0;
    attempts++;
    if (!free_toggle) begin
      slots_free <= 1'b0;
      repeat ($urandom_range(1, 6)) tick();
      slots_free <= 1'b1;
    end
  endtask

  // single draw into an idle gather, for the latency figure
  task automatic timed_draw(input int n);
    logic [47:0] draw;
    int          begun;
    draw = random_draw(n);
    if ($test$plusargs("bad") && attempts == 5) begin
      draw_idx <= draw ^ 48'h1;
    end else begin
      draw_idx <= draw;
    end
    expected_draws.push_back(draw);
    draw_valid <= 1'b1;
    tick();
    draw_valid <= 1'b0;
    begun = cycle - 1;
    while (!sample_ready) begin
      tick();
    end
    ready_sum += cycle - begun;
    ready_count++;
    if (cycle - begun < ready_min) ready_min = cycle - begun;
    if (cycle - begun > ready_max) ready_max = cycle - begun;
    attempt();
  endtask

  // control outputs known from the first edge in reset
  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({ga_rd_req, slot_we, sample_ready})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    for (int b = 0; b < 8; b++) grant_cycle[b] = -1;
    repeat (22) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
    load_banks();

    // idle banks
    for (int i = 0; i < 200; i++) begin
      timed_draw(2048);
    end

    // scoring running
    scoring <= 1'b1;
    for (int i = 0; i < 200; i++) begin
      timed_draw((i % 2) ? 2048 : 8);
    end

    // draws queued behind a held sample
    for (int i = 0; i < 100; i++) begin
      fork
        begin
          for (int k = 0; k < 2; k++) begin
            logic [47:0] draw;
            draw = random_draw(40);
            expected_draws.push_back(draw);
            draw_idx <= draw;
            draw_valid <= 1'b1;
            tick();
            draw_valid <= 1'b0;
            repeat ($urandom_range(8)) tick();
          end
        end
        begin
          attempt();
          attempt();
        end
      join
    end

    // slots_free dropping at random, data only
    check_latency = 1'b0;
    free_toggle = 1'b1;
    for (int i = 0; i < 100; i++) begin
      timed_draw(2048);
    end
    free_toggle = 1'b0;
    slots_free <= 1'b1;

    $display("gather: %0d attempts, draw to sample_ready %0d..%0d cycles, mean %0.1f", attempts, ready_min,
             ready_max, real'(ready_sum) / ready_count);
    $display("gather: bank read to slot register at most %0d cycles with slots free (4: %0d, 5: %0d)", read_max,
             read_hist[4], read_hist[5]);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #500000;
    $error("watchdog");
    $fatal(1);
  end

endmodule
