module hge_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,

  output logic        sched_req,
  output logic        sched_we,
  output logic [7:0]  sched_addr,
  output logic [31:0] sched_wdata,
  input  logic        sched_done,
  input  logic [31:0] sched_rdata,

  input  logic        loading,
  input  logic        estimating,
  input  logic        result_pending,
  input  logic        overrun,
  input  logic        frame_sent,
  input  logic        est_start,

  input  logic [31:0] stat_draws,
  input  logic [31:0] stat_rejects,
  input  logic [31:0] stat_pretest_rejects,
  input  logic [31:0] stat_hypotheses,
  input  logic [31:0] stat_refits,
  input  logic [31:0] stat_score_cycles,
  input  logic [31:0] stat_score_tests,
  input  logic [31:0] stat_refit_cycles,
  input  logic [31:0] stat_solve_cycles,
  input  logic [31:0] stat_accept_cycles,

  output logic        cfg_enable,
  output logic [15:0] cfg_inlier_thr,
  output logic [31:0] cfg_pivot_min,
  output logic [31:0] cfg_area_min,
  output logic [15:0] cfg_max_draws,
  output logic [15:0] cfg_stop_log,
  output logic [31:0] cfg_seed,
  output logic [8:0]  cfg_sched_len
);

  // register addresses
  localparam logic [9:0] A_CTRL       = 10'h001;
  localparam logic [9:0] A_STATUS     = 10'h002;
  localparam logic [9:0] A_INLIER_THR = 10'h003;
  localparam logic [9:0] A_PIVOT_MIN  = 10'h004;
  localparam logic [9:0] A_AREA_MIN   = 10'h005;
  localparam logic [9:0] A_MAX_DRAWS  = 10'h006;
  localparam logic [9:0] A_STOP_LOG   = 10'h007;
  localparam logic [9:0] A_SEED       = 10'h008;
  localparam logic [9:0] A_SCHED_LEN  = 10'h009;
  localparam logic [9:0] A_FRAMES     = 10'h010;
  localparam logic [9:0] A_DRAWS      = 10'h011;
  localparam logic [9:0] A_REJECTS    = 10'h012;
  localparam logic [9:0] A_PRETEST    = 10'h013;
  localparam logic [9:0] A_HYPOTHESES = 10'h014;
  localparam logic [9:0] A_REFITS     = 10'h015;
  localparam logic [9:0] A_SCORE_CYC  = 10'h016;
  localparam logic [9:0] A_SCORE_TEST = 10'h017;
  localparam logic [9:0] A_REFIT_CYC  = 10'h018;
  localparam logic [9:0] A_SOLVE_CYC  = 10'h019;
  localparam logic [9:0] A_ACCEPT_CYC = 10'h01A;

  logic        enable;
  logic        overrun_flag;
  logic [15:0] inlier_thr;
  logic [31:0] pivot_min;
  logic [31:0] area_min;
  logic [15:0] max_draws;
  logic [15:0] stop_log;
  logic [31:0] seed;
  logic [8:0]  sched_len;
  logic [31:0] frames;

  logic        write;
  logic        schedule_access;
  logic        sched_busy;
  logic [31:0] read_value;
  logic [5:0]  live_gclk;
  logic        copy_gclk;
  logic        frames_gclk;
  logic        rdata_gclk;

  assign write           = req_valid & req_we;
  assign schedule_access = req_addr[9:8] == 2'b01;

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      if (write && req_addr == A_CTRL) begin
        enable <= req_wdata[0];
      end
      if (overrun) begin
        overrun_flag <= 1'b1;
      end else if (write && req_addr == A_STATUS && req_wdata[3]) begin
        overrun_flag <= 1'b0;
      end
    end
  end

  assign cfg_enable = enable;

  // configuration, live copies
  hge_clock_gate u_cg_thr (
    .clk(clk), .en((write & (req_addr == A_INLIER_THR)) | ~rst_n), .test_en(scan_en), .gclk(live_gclk[0])
  );
  hge_clock_gate u_cg_pivot (
    .clk(clk), .en((write & (req_addr == A_PIVOT_MIN)) | ~rst_n), .test_en(scan_en), .gclk(live_gclk[1])
  );
  hge_clock_gate u_cg_area (
    .clk(clk), .en((write & (req_addr == A_AREA_MIN)) | ~rst_n), .test_en(scan_en), .gclk(live_gclk[2])
  );
  hge_clock_gate u_cg_draws (
    .clk(clk), .en((write & (req_addr == A_MAX_DRAWS)) | ~rst_n), .test_en(scan_en), .gclk(live_gclk[3])
  );
  hge_clock_gate u_cg_stop (
    .clk(clk), .en((write & (req_addr == A_STOP_LOG)) | ~rst_n), .test_en(scan_en), .gclk(live_gclk[4])
  );
  hge_clock_gate u_cg_seed (
    .clk(clk), .en((write & (req_addr == A_SEED)) | ~rst_n), .test_en(scan_en), .gclk(live_gclk[5])
  );

  always_ff @(posedge live_gclk[0]) begin
    if (!rst_n) begin
      inlier_thr <= 16'h0080;
    end else begin
      inlier_thr <= req_wdata[15:0];
    end
  end

  always_ff @(posedge live_gclk[1]) begin
    if (!rst_n) begin
      pivot_min <= 32'h3586_37BD;
    end else begin
      pivot_min <= req_wdata;
    end
  end

  always_ff @(posedge live_gclk[2]) begin
    if (!rst_n) begin
      area_min <= 32'h0001_0000;
    end else begin
      area_min <= req_wdata;
    end
  end

  always_ff @(posedge live_gclk[3]) begin
    if (!rst_n) begin
      max_draws <= 16'h0400;
    end else begin
      max_draws <= req_wdata[15:0];
    end
  end

  always_ff @(posedge live_gclk[4]) begin
    if (!rst_n) begin
      stop_log <= 16'h049B;
    end else begin
      stop_log <= req_wdata[15:0];
    end
  end

  always_ff @(posedge live_gclk[5]) begin
    if (!rst_n) begin
      seed <= 32'h2545_F491;
    end else begin
      seed <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_len <= 9'd0;
    end else if (write && req_addr == A_SCHED_LEN) begin
      sched_len <= req_wdata[8:0];
    end
  end

  // copies for the estimation in progress
  hge_clock_gate u_cg_copy (
    .clk(clk), .en(est_start | ~rst_n), .test_en(scan_en), .gclk(copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (!rst_n) begin
      cfg_inlier_thr <= 16'h0080;
      cfg_pivot_min  <= 32'h3586_37BD;
      cfg_area_min   <= 32'h0001_0000;
      cfg_max_draws  <= 16'h0400;
      cfg_stop_log   <= 16'h049B;
      cfg_seed       <= 32'h2545_F491;
      cfg_sched_len  <= 9'd0;
    end else begin
      cfg_inlier_thr <= inlier_thr;
      cfg_pivot_min  <= pivot_min;
      cfg_area_min   <= area_min;
      cfg_max_draws  <= max_draws;
      cfg_stop_log   <= stop_log;
      cfg_seed       <= seed;
      cfg_sched_len  <= sched_len;
    end
  end

  // results sent since reset
  hge_clock_gate u_cg_frames (
    .clk(clk), .en(frame_sent | ~rst_n), .test_en(scan_en), .gclk(frames_gclk)
  );

  always_ff @(posedge frames_gclk) begin
    if (!rst_n) begin
      frames <= 32'd0;
    end else begin
      frames <= frames + 32'd1;
    end
  end

  // read mux
  always_comb begin
    case (req_addr)
      A_CTRL:       read_value = {31'd0, enable};
      A_STATUS:     read_value = {28'd0, overrun_flag, result_pending, estimating, loading};
      A_INLIER_THR: read_value = {16'd0, inlier_thr};
      A_PIVOT_MIN:  read_value = pivot_min;
      A_AREA_MIN:   read_value = area_min;
      A_MAX_DRAWS:  read_value = {16'd0, max_draws};
      A_STOP_LOG:   read_value = {16'd0, stop_log};
      A_SEED:       read_value = seed;
      A_SCHED_LEN:  read_value = {23'd0, sched_len};
      A_FRAMES:     read_value = frames;
      A_DRAWS:      read_value = stat_draws;
      A_REJECTS:    read_value = stat_rejects;
      A_PRETEST:    read_value = stat_pretest_rejects;
      A_HYPOTHESES: read_value = stat_hypotheses;
      A_REFITS:     read_value = stat_refits;
      A_SCORE_CYC:  read_value = stat_score_cycles;
      A_SCORE_TEST: read_value = stat_score_tests;
      A_REFIT_CYC:  read_value = stat_refit_cycles;
      A_SOLVE_CYC:  read_value = stat_solve_cycles;
      A_ACCEPT_CYC: read_value = stat_accept_cycles;
      default:      read_value = 32'd0;
    endcase
  end

  // schedule words go through the memory wrapper, which answers with a done pulse
  assign sched_we    = req_we;
  assign sched_addr  = req_addr[7:0];
  assign sched_wdata = req_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_req  <= 1'b0;
      sched_busy <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      sched_req  <= req_valid & schedule_access;
      if (req_valid && schedule_access) begin
        sched_busy <= 1'b1;
      end else if (sched_done) begin
        sched_busy <= 1'b0;
      end
      resp_valid <= (req_valid & ~schedule_access) | (sched_busy & sched_done);
    end
  end

  hge_clock_gate u_cg_rdata (
    .clk(clk), .en((req_valid & ~schedule_access) | (sched_busy & sched_done) | ~rst_n), .test_en(scan_en), .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (sched_busy && sched_done) begin
      resp_rdata <= req_we ? 32'd0 : sched_rdata;
    end else begin
      resp_rdata <= read_value;
    end
  end

endmodule
