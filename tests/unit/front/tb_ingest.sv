module tb_ingest;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] match_tdata = '0;
  logic        match_tvalid = 1'b0;
  logic        match_tlast = 1'b0;
  logic        match_tready;
  logic        load_enable;
  logic [7:0]  bank_we;
  logic [7:0]  bank_row;
  logic [63:0] bank_wdata;
  logic        frame_start;
  logic        frame_end;
  logic [11:0] frame_n;
  logic        overrun;
  logic        loading;

  always #0.5 clk = ~clk;

  // stimulus moves just after the edge, so no input races the sampling edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  hge_ingest dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (1'b0),
    .match_tdata  (match_tdata),
    .match_tvalid (match_tvalid),
    .match_tlast  (match_tlast),
    .match_tready (match_tready),
    .load_enable  (load_enable),
    .bank_we      (bank_we),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_n      (frame_n),
    .overrun      (overrun),
    .loading      (loading)
  );

  int errors = 0;
  int cycle = 0;

  // control stand-in: busy from frame end for a while
  logic enable = 1'b1;
  logic busy = 1'b0;
  int   busy_left = 0;
  int   estimate_cycles = 20;
  assign load_enable = enable & ~busy;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      busy <= 1'b0;
      busy_left <= 0;
    end else if (frame_end) begin
      busy <= 1'b1;
      busy_left <= estimate_cycles;
    end else if (busy_left > 1) begin
      busy_left <= busy_left - 1;
    end else begin
      busy <= 1'b0;
      busy_left <= 0;
    end
  end

  // expected beats, in handshake order, with the frame index of each
  logic [63:0] sent_data [$];
  logic        sent_last [$];
  int          beat_index = 0;
  int          discarding = 0;
  int          frames_expected [$];
  int          overruns_expected = 0;
  int          overruns_seen = 0;
  int          frames_seen = 0;
  int          writes_seen = 0;
  int          hold_run = 0;
  int          discard_tail = 0;

  // model of the frame cut at the handshake
  always @(posedge clk) begin
    if (rst_n && match_tvalid && match_tready) begin
      if (discard_tail) begin
        if (match_tlast) begin
          discard_tail = 0;
        end
      end else begin
        sent_data.push_back(match_tdata);
        sent_last.push_back(match_tlast);
        if (match_tlast || beat_index == 2047) begin
          frames_expected.push_back(beat_index + 1);
          if (!match_tlast) begin
            discard_tail = 1;
            overruns_expected++;
          end
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

  // bank write checker
  int write_index = 0;
  always @(posedge clk) begin
    if (rst_n && bank_we != 8'd0) begin
      logic [63:0] expected;
      writes_seen++;
      if (sent_data.size() == 0) begin
        $error("bank write with no beat sent");
        errors++;
      end else begin
        expected = sent_data.pop_front();
        void'(sent_last.pop_front());
        if (bank_we != (8'd1 << (write_index % 8)) || bank_row != 8'(write_index / 8) || bank_wdata != expected) begin
          $error("write %0d: we %b row %0d data %h, expected row %0d data %h", write_index, bank_we, bank_row,
                 bank_wdata, write_index / 8, expected);
          errors++;
        end
      end
      write_index++;
    end
    if (rst_n && frame_end) begin
      int n;
      frames_seen++;
      if (frames_expected.size() == 0) begin
        $error("frame end with no frame expected");
        errors++;
      end else begin
        n = frames_expected.pop_front();
        if (frame_n != 12'(n) || write_index != n) begin
          $error("frame end: frame_n %0d after %0d writes, expected %0d", frame_n, write_index, n);
          errors++;
        end
      end
      write_index = 0;
    end
    if (rst_n && overrun) begin
      overruns_seen++;
    end
  end

  // ready must stay low through an estimation, apart from an overrun's tail
  // the beat after a tail's last one may still be taken into the skid register
  int tail_grace = 0;
  always @(posedge clk) begin
    if (!rst_n || !busy) begin
      hold_run <= 0;
    end else begin
      hold_run <= hold_run + 1;
    end
    tail_grace <= discard_tail ? 2 : (tail_grace > 0 ? tail_grace - 1 : 0);
    if (rst_n && hold_run >= 2 && match_tready && !discard_tail && tail_grace == 0) begin
      $error("match_tready high while estimating at cycle %0d", cycle);
      errors++;
    end
  end

  // beat source, holding each beat until it is taken
  int gap_percent = 30;
  int short_sizes [7] = '{1, 2, 3, 4, 9, 17, 100};

  task automatic send_beat(input logic [63:0] data, input logic last);
    while ($urandom_range(99) < gap_percent) begin
      tick();
    end
    match_tdata <= data;
    match_tlast <= last;
    match_tvalid <= 1'b1;
    do begin
      tick();
    end while (!(match_tready && rst_n));
    match_tvalid <= 1'b0;
    match_tlast <= 1'b0;
    match_tdata <= 64'hx;
  endtask

  task automatic send_frame(input int beats, input int last_at);
    for (int i = 0; i < beats; i++) begin
      send_beat({$urandom, $urandom}, i == last_at);
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 60) begin
      tick();
      quiet = (busy || loading) ? 0 : quiet + 1;
    end
  endtask

  // control outputs known from the first edge in reset
  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({match_tready, bank_we, frame_start, frame_end, overrun, loading})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    if ($test$plusargs("bad")) begin
      // a deliberately wrong expectation: the checker must report it
      sent_data.push_back(64'h0);
      sent_last.push_back(1'b0);
    end
    repeat (25) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    // short frames and back-to-back frames
    foreach (short_sizes[i]) begin
      send_frame(short_sizes[i], short_sizes[i] - 1);
    end
    wait_idle();

    // full frame with tlast on the last beat
    gap_percent = 5;
    send_frame(2048, 2047);
    wait_idle();

    // overrun: 2048 beats without tlast, tail of five, then a normal frame
    estimate_cycles = 3;
    send_frame(2053, 2052);
    send_frame(10, 9);
    wait_idle();

    // overrun whose tail outlasts the estimation
    estimate_cycles = 200;
    send_frame(2100, 2099);
    wait_idle();

    // enable low between frames
    estimate_cycles = 10;
    gap_percent = 0;
    fork
      begin
        send_frame(5, 4);
        send_frame(5, 4);
      end
      begin
        @(posedge frame_end);
        enable <= 1'b0;
        repeat (4) tick();
        for (int i = 0; i < 100; i++) begin
          tick();
          if (match_tready) begin
            $error("match_tready high while disabled");
            errors++;
          end
        end
        enable <= 1'b1;
      end
    join
    wait_idle();

    // reset in mid-frame, then a clean frame
    gap_percent = 10;
    fork
      send_frame(40, 39);
      begin
        repeat (25) tick();
        #0.2;
        rst_n = 1'b0;
        #0.05;
        if (match_tready) begin
          $error("match_tready high in reset");
          errors++;
        end
      end
    join_any
    repeat (22) tick();
    disable fork;
    match_tvalid <= 1'b0;
    sent_data.delete();
    sent_last.delete();
    frames_expected.delete();
    beat_index = 0;
    discard_tail = 0;
    write_index = 0;
    rst_n <= 1'b1;
    repeat (2) tick();
    send_frame(12, 11);
    wait_idle();

    if (overruns_seen != overruns_expected || overruns_expected != 2) begin
      $error("overrun pulses %0d, expected %0d", overruns_seen, overruns_expected);
      errors++;
    end
    if (sent_data.size() != 0 || frames_expected.size() != 0) begin
      $error("%0d beats and %0d frames never written", sent_data.size(), frames_expected.size());
      errors++;
    end
    $display("ingest: %0d frames, %0d writes, %0d overruns", frames_seen, writes_seen, overruns_seen);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $fatal(1);
  end

endmodule
