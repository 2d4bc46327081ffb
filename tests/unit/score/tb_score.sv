module tb_score;

  parameter int LANES = 4;

  localparam int HALF = (LANES + 1) / 2;
  localparam int STIMULUS_WORDS = 32768;
  localparam int COUNT_WORDS = 1024;
  localparam int SUM_WORDS = 23 * 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // lanes and tree
  logic [LANES-1:0]      in_valid = '0;
  logic [LANES-1:0]      in_refit = '0;
  logic [LANES-1:0]      in_first = '0;
  logic [LANES-1:0]      in_last = '0;
  logic [LANES-1:0]      in_tag = '0;
  logic [63:0]           in_match [LANES];
  logic [127:0]          in_hyp = '0;
  logic [15:0]           thr = '0;
  logic                  sums_clear = 1'b0;

  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_inlier;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0]      lane_tag;
  logic [LANES-1:0]      lane_refit;
  logic [LANES-1:0]      lane_prod_valid;
  logic [2*LANES-1:0]    lane_prod_phase;
  logic [LANES*6*36-1:0] lane_prod;

  logic                  count_valid;
  logic [11:0]           count;
  logic                  count_refit;
  logic                  count_tag;
  logic [23*48-1:0]      sums;
  logic                  sums_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hge_lane #(
      .LANE (l)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (in_valid[l]),
      .in_refit   (in_refit[l]),
      .in_first   (in_first[l]),
      .in_last    (in_last[l]),
      .in_tag     (in_tag[l]),
      .in_match   (in_match[l]),
      .in_hyp     (in_hyp),
      .inlier_thr (thr),
      .out_valid  (lane_valid[l]),
      .out_inlier (lane_inlier[l]),
      .out_last   (lane_last[l]),
      .out_tag    (lane_tag[l]),
      .out_refit  (lane_refit[l]),
      .prod_valid (lane_prod_valid[l]),
      .prod_phase (lane_prod_phase[2*l +: 2]),
      .prod       (lane_prod[l*6*36 +: 6*36])
    );
  end

  hge_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_inlier     (lane_inlier),
    .lane_last       (lane_last),
    .lane_tag        (lane_tag),
    .lane_refit      (lane_refit),
    .lane_prod_valid (lane_prod_valid),
    .lane_prod_phase (lane_prod_phase),
    .lane_prod       (lane_prod),
    .sums_clear      (sums_clear),
    .count_valid     (count_valid),
    .count           (count),
    .count_refit     (count_refit),
    .count_tag       (count_tag),
    .sums            (sums),
    .sums_valid      (sums_valid)
  );

  // vectors
  logic [63:0] stimulus [STIMULUS_WORDS];
  logic [15:0] counts_expected [COUNT_WORDS];
  logic [47:0] sums_expected [SUM_WORDS];
  logic        tags_expected [COUNT_WORDS];
  logic [63:0] frame_matches [2048];

  int counts_due = 0;
  int sums_due = 0;
  int counts_seen = 0;
  int sums_seen = 0;
  int failures = 0;
  int bad_input = 0;
  string folder;

  // results
  always @(posedge clk) begin
    if (rst_n && count_valid) begin
      if (counts_seen >= counts_due) begin
        $error("count %0d arrived, only %0d passes were fed", counts_seen, counts_due);
        failures++;
      end else if ({count_refit, count} != counts_expected[counts_seen][12:0] || count_tag != tags_expected[counts_seen]) begin
        $error("pass %0d: count %0d refit %0d tag %0d, expected %0d refit %0d tag %0d", counts_seen, count, count_refit,
               count_tag, counts_expected[counts_seen][11:0], counts_expected[counts_seen][12], tags_expected[counts_seen]);
        failures++;
      end
      counts_seen++;
    end
    if (rst_n && sums_valid) begin
      for (int j = 0; j < 23; j++) begin
        if (sums[48*j +: 48] != sums_expected[23*sums_seen+j]) begin
          $error("refit pass %0d: sum %0d is %h, expected %h", sums_seen, j, sums[48*j +: 48], sums_expected[23*sums_seen+j]);
          failures++;
        end
      end
      sums_seen++;
    end
  end

  // inputs change on the falling edge, one cycle of lane inputs at a time
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = '0;
      in_first = '0;
      in_last = '0;
      in_hyp = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  task automatic drain();
    idle(24);
  endtask

  task automatic clear_sums();
    sums_clear = 1'b1;
    idle(1);
    sums_clear = 1'b0;
  endtask

  task automatic feed(input logic [LANES-1:0] mask, input int base, input int final_index, input logic refit,
                      input logic tag, input logic [127:0] hyp);
    for (int l = 0; l < LANES; l++) begin
      if (mask[l]) begin
        in_valid[l] = 1'b1;
        in_refit[l] = refit;
        in_first[l] = base == 0;
        in_last[l] = base + l == final_index;
        in_tag[l] = tag;
        in_match[l] = frame_matches[base+l];
      end
    end
    in_hyp = base == 0 ? hyp : {$urandom(), $urandom(), $urandom(), $urandom()};
    idle(1);
  endtask

  function automatic logic [LANES-1:0] round_mask(input int base, input int stop, input int low, input int high);
    logic [LANES-1:0] mask;
    mask = '0;
    for (int l = low; l < high; l++) begin
      mask[l] = base + l < stop;
    end
    return mask;
  endfunction

  // stimulus
  initial begin
    int position;
    int frames;
    logic tag;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    void'($value$plusargs("bad_input=%d", bad_input));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/counts.hex"}, counts_expected);
    $readmemh({folder, "/sums.hex"}, sums_expected);
    for (int l = 0; l < LANES; l++) begin
      in_match[l] = '0;
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    tag = 1'b0;
    frames = int'(stimulus[0]);
    position = 1;
    for (int f = 0; f < frames; f++) begin
      int n;
      int passes;

      n = int'(stimulus[position][15:0]);
      passes = int'(stimulus[position][31:16]);
      drain();
      thr = stimulus[position][47:32];
      clear_sums();
      position++;
      for (int i = 0; i < n; i++) begin
        frame_matches[i] = stimulus[position+i];
      end
      if (bad_input > 0 && bad_input < n && f == 0) begin
        frame_matches[bad_input][36] = ~frame_matches[bad_input][36];
      end
      position += n;

      for (int p = 0; p < passes; p++) begin
        logic         refit;
        logic         abandon;
        int           stop;
        int           final_index;
        logic [127:0] hyp;

        refit = stimulus[position][0];
        abandon = stimulus[position][1];
        stop = int'(stimulus[position][31:16]);
        hyp = {stimulus[position+2], stimulus[position+1]};
        position += 3;

        if (!abandon) begin
          tags_expected[counts_due] = tag;
          counts_due++;
          if (refit) begin
            sums_due++;
          end
        end

        final_index = abandon ? -1 : stop - 1;
        if (refit) begin
          drain();
          clear_sums();
          for (int base = 0; base < stop; base += LANES) begin
            feed(round_mask(base, stop, 0, LANES), base, final_index, 1'b1, tag, hyp);
            idle(3 + (($urandom() % 6 == 0) ? int'($urandom() % 3) : 0));
          end
        end else begin
          for (int base = 0; base < stop; base += LANES) begin
            feed(round_mask(base, stop, 0, HALF), base, final_index, 1'b0, tag, hyp);
            feed(round_mask(base, stop, HALF, LANES), base, final_index, 1'b0, tag, hyp);
            if ($urandom() % 8 == 0) begin
              idle(1 + int'($urandom() % 2));
            end
          end
        end

        if (abandon) begin
          drain();
          clear_sums();
        end
        tag = ~tag;
      end
    end

    drain();
    if (counts_seen != counts_due || sums_seen != sums_due) begin
      $error("%0d of %0d counts and %0d of %0d refit sums arrived", counts_seen, counts_due, sums_seen, sums_due);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d mismatches, LANES = %0d", failures, LANES);
    end
    $display("PASS: %0d passes, %0d refit passes, LANES = %0d", counts_due, sums_due, LANES);
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "timeout");
  end

endmodule
