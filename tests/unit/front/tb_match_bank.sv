module tb_match_bank;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_row = '0;
  logic [63:0] wr_data = '0;
  logic        sc_rd_en = 1'b0;
  logic [7:0]  sc_rd_row = '0;
  logic        ga_rd_req = 1'b0;
  logic [7:0]  ga_rd_row = '0;
  logic        ga_rd_grant;
  logic [63:0] rd_data;
  logic        rd_valid_sc;
  logic        rd_valid_ga;

  always #0.5 clk = ~clk;

  // stimulus moves just after the edge, so no input races the sampling edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  hge_match_bank #(.BANK(3)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .wr_en       (wr_en),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .sc_rd_en    (sc_rd_en),
    .sc_rd_row   (sc_rd_row),
    .ga_rd_req   (ga_rd_req),
    .ga_rd_row   (ga_rd_row),
    .ga_rd_grant (ga_rd_grant),
    .rd_data     (rd_data),
    .rd_valid_sc (rd_valid_sc),
    .rd_valid_ga (rd_valid_ga)
  );

  int errors = 0;
  int cycle = 0;
  logic [63:0] contents [256];
  logic        bad = 1'b0;

  // expected read returns, two cycles after the access
  typedef struct {
    int          due;
    logic        gather;
    logic [63:0] data;
  } read_t;
  read_t pending [$];

  int gather_waits [$];
  int gather_issued = -1;
  int gather_max_wait = 0;
  int gather_reads = 0;
  int score_reads = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // access and return checker, sampled at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (ga_rd_grant && (sc_rd_en || wr_en)) begin
        $error("gather granted while the bank is busy");
        errors++;
      end
      if (sc_rd_en && !wr_en) begin
        pending.push_back('{cycle + 2, 1'b0, contents[sc_rd_row]});
        score_reads++;
      end
      if (ga_rd_grant) begin
        pending.push_back('{cycle + 2, 1'b1, contents[dut.gather_row] ^ {63'd0, bad}});
        gather_reads++;
        if (cycle - gather_issued > gather_max_wait) begin
          gather_max_wait = cycle - gather_issued;
        end
        gather_issued = -1;
      end
      if (rd_valid_sc || rd_valid_ga) begin
        if (pending.size() == 0) begin
          $error("read data with no access");
          errors++;
        end else begin
          read_t expected;
          expected = pending.pop_front();
          if (expected.due != cycle || expected.gather != rd_valid_ga || rd_valid_sc == rd_valid_ga
              || rd_data !== expected.data) begin
            $error("cycle %0d: read %h (sc %b ga %b), expected %h due %0d gather %b", cycle, rd_data,
                   rd_valid_sc, rd_valid_ga, expected.data, expected.due, expected.gather);
            errors++;
          end
        end
      end
      if (wr_en) begin
        contents[wr_row] = wr_data;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n && dut.u_ram.ce_in !== 1'b0) begin
      $error("ce_in not low in reset");
      errors++;
    end
  end

  task automatic write_all(input logic [63:0] pattern, input logic random_data);
    for (int row = 0; row < 256; row++) begin
      wr_en <= 1'b1;
      wr_row <= 8'(row);
      wr_data <= random_data ? {$urandom, $urandom} : pattern;
      tick();
    end
    wr_en <= 1'b0;
    tick();
  endtask

  task automatic score_all();
    for (int row = 0; row < 256; row++) begin
      sc_rd_en <= 1'b1;
      sc_rd_row <= 8'(row);
      tick();
    end
    sc_rd_en <= 1'b0;
    repeat (3) tick();
  endtask

  // one gather request at a time, as the gather issues them
  task automatic gather_one(input logic [7:0] row);
    ga_rd_req <= 1'b1;
    ga_rd_row <= row;
    tick();
    gather_issued = cycle;
    ga_rd_req <= 1'b0;
    ga_rd_row <= 8'hx;
    while (gather_issued >= 0) begin
      tick();
    end
  endtask

  // control outputs known from the first edge in reset
  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({ga_rd_grant, rd_valid_sc, rd_valid_ga})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    bad = $test$plusargs("bad");
    repeat (22) tick();
    rst_n <= 1'b1;
    repeat (2) tick();

    // every bit set, then every bit cleared
    write_all('1, 1'b0);
    score_all();
    write_all('0, 1'b0);
    score_all();
    write_all('0, 1'b1);
    score_all();

    // scoring at one read in four, gather in the free cycles
    fork
      begin
        for (int i = 0; i < 4000; i++) begin
          sc_rd_en <= (i % 4 == 0);
          sc_rd_row <= 8'($urandom);
          tick();
        end
        sc_rd_en <= 1'b0;
      end
      begin
        for (int i = 0; i < 600; i++) begin
          gather_one(8'($urandom));
          repeat ($urandom_range(3)) tick();
        end
      end
    join

    // random scoring load, up to a bank read in every cycle for a while
    fork
      begin
        for (int i = 0; i < 4000; i++) begin
          sc_rd_en <= (i >= 1000 && i < 1040) ? 1'b1 : ($urandom_range(99) < 60);
          sc_rd_row <= 8'($urandom);
          tick();
        end
        sc_rd_en <= 1'b0;
      end
      begin
        for (int i = 0; i < 600; i++) begin
          gather_one(8'($urandom));
        end
      end
    join

    // reset with a gather request pending
    sc_rd_en <= 1'b1;
    ga_rd_req <= 1'b1;
    ga_rd_row <= 8'd5;
    tick();
    ga_rd_req <= 1'b0;
    rst_n <= 1'b0;
    sc_rd_en <= 1'b0;
    repeat (20) tick();
    pending.delete();
    gather_issued = -1;
    rst_n <= 1'b1;
    repeat (5) tick();
    if (dut.gather_pending !== 1'b0) begin
      $error("gather request survived the reset");
      errors++;
    end
    score_all();

    repeat (5) tick();
    if (pending.size() != 0) begin
      $error("%0d reads never returned", pending.size());
      errors++;
    end
    $display("bank: %0d scoring reads, %0d gather reads, longest gather wait %0d cycles",
             score_reads, gather_reads, gather_max_wait);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $fatal(1);
  end

endmodule
