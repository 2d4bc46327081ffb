`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int MAX_LENGTH = 1000;
  localparam int COMPARED = 128;
  localparam int CYCLES = MAX_LENGTH + COMPARED;
  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 3;

  // both clocks in phase, shift mode throughout
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  logic              core_rst_n = 1'b0;
  logic              reg_rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic        match_tready;
  logic [31:0] result_tdata;
  logic        result_tvalid;
  logic        result_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  zumaia_hge dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .match_tdata   (64'd0),
    .match_tvalid  (1'b0),
    .match_tlast   (1'b0),
    .match_tready  (match_tready),
    .result_tdata  (result_tdata),
    .result_tvalid (result_tvalid),
    .result_tlast  (result_tlast),
    .result_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // length and inversion parity of each chain, with length 0 where the trace failed
  logic [31:0]       chain_table [0:2*CHAINS-1];
  logic [CHAINS-1:0] sent [1:CYCLES];
  logic [CHAINS-1:0] seen [1:CYCLES];
  logic [31:0]       state = 32'h2545f491;

  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // true when the chain returns what it was given, delayed by length edges and inverted by parity
  function automatic bit returns(int chain, int length, bit parity);
    for (int t = length; t <= CYCLES; t++) begin
      if (seen[t][chain] !== (sent[t - length + 1][chain] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failed = 0;
  int flops = 0;

  initial begin
    string table_file;
    logic [63:0] word;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no chain table (+chains=FILE)");
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      chain_table[i] = 'x;
    end
    $readmemh(table_file, chain_table);

    // reset, then release both resets and shift
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    for (int t = 1; t <= CYCLES + 1; t++) begin
      @(negedge core_clk);
      if (t > 1) begin
        seen[t - 1] = scan_out;
      end
      if (t <= CYCLES) begin
        state = next_random(state);
        word[31:0] = state;
        state = next_random(state);
        word[63:32] = state;
        sent[t] = word[CHAINS-1:0];
        scan_in = word[CHAINS-1:0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit parity;
      int found_length;
      bit found_parity;

      if ($isunknown(chain_table[2 * chain]) || $isunknown(chain_table[2 * chain + 1])) begin
        $display("chain %0d: FAIL, no entry in the chain table", chain);
        failed++;
        continue;
      end
      length = chain_table[2 * chain];
      parity = chain_table[2 * chain + 1][0];
      if (length > 0 && length <= MAX_LENGTH && returns(chain, length, parity)) begin
        $display("chain %0d: %0d flops, parity %0d, %0d bits returned", chain, length, parity, CYCLES - length + 1);
        flops += length;
        continue;
      end

      // look for the delay at which the pattern does come back
      found_length = 0;
      for (int candidate = 1; candidate <= MAX_LENGTH && found_length == 0; candidate++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found_length == 0 && returns(chain, candidate, inverted[0])) begin
            found_length = candidate;
            found_parity = inverted[0];
          end
        end
      end
      if (length == 0) begin
        $display("chain %0d: FAIL, no complete chain was traced, and the pattern %s", chain,
                 found_length > 0 ? $sformatf("returns after %0d shifts", found_length) : "never returns");
      end else if (found_length > 0) begin
        $display("chain %0d: FAIL, traced %0d flops with parity %0d, but the pattern returns after %0d shifts with parity %0d",
                 chain, length, parity, found_length, found_parity);
      end else begin
        $display("chain %0d: FAIL, traced %0d flops with parity %0d, and the pattern never returns", chain, length, parity);
      end
      failed++;
    end

    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule
