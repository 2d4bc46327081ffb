module tb_fma;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VECTORS = 200000;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [31:0] in_c = '0;
  logic [31:0] result;

  logic [127:0] vectors [MAX_VECTORS + 1];
  int           count = 0;
  int           errors = 0;
  string        path;

  always #0.5 clk = ~clk;

  hge_fma dut (
    .clk    (clk),
    .in_a   (in_a),
    .in_b   (in_b),
    .in_c   (in_c),
    .result (result)
  );

  // a and b enter in stage 1, c one cycle later, the result is read in stage 5
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("no +vectors=FILE given");
      $fatal(1);
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count == 0 || count > MAX_VECTORS) begin
      $error("no vectors in %s", path);
      $fatal(1);
    end
    if ($test$plusargs("bad")) begin
      vectors[count / 2 + 1][31:0] = vectors[count / 2 + 1][31:0] ^ 32'h1;
    end

    for (int cycle = 0; cycle < count + LATENCY + 1; cycle++) begin
      @(negedge clk);
      if (cycle < count) begin
        in_a = vectors[cycle + 1][127:96];
        in_b = vectors[cycle + 1][95:64];
      end
      if (cycle >= 1 && cycle <= count) begin
        in_c = vectors[cycle][63:32];
      end
      if (cycle >= LATENCY && cycle < count + LATENCY) begin
        if (result !== vectors[cycle - LATENCY + 1][31:0]) begin
          if (errors < 20) begin
            $error("fma(%h, %h, %h) = %h, expected %h", vectors[cycle - LATENCY + 1][127:96],
                   vectors[cycle - LATENCY + 1][95:64], vectors[cycle - LATENCY + 1][63:32], result,
                   vectors[cycle - LATENCY + 1][31:0]);
          end
          errors++;
        end
      end
    end

    $display("%0d vectors", count);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
