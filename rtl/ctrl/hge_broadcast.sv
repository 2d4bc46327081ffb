module hge_broadcast #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [127:0]         solver_coef,
  input  logic                 start_normal,
  input  logic                 start_restart,
  input  logic                 start_refit,
  input  logic                 retire,
  input  logic                 flush,
  input  logic                 refit_from_oldest,
  input  logic                 refit_from_solver,
  input  logic                 hyp_load,
  output logic [1:0]           queued,
  output logic [127:0]         oldest_coef,
  output logic [127:0]         refit_coef,
  output logic [LANES*128-1:0] lane_hyp
);

  localparam int NORTH_LANES = LANES / 2;

  // four entries in draw order, from the oldest one awaiting its count
  // comparison (retire pointer) to the next one to score (issue pointer)
  logic [2:0]   write_ptr;
  logic [2:0]   issue_ptr;
  logic [2:0]   retire_ptr;
  logic [127:0] entry [4];
  logic [127:0] current;
  logic [127:0] north;
  logic [127:0] east;
  logic [127:0] source;
  logic [3:0]   entry_gclk;
  logic         refit_gclk;
  logic         current_gclk;
  logic         north_gclk;
  logic         east_gclk;
  logic         any_start;

  assign queued      = 2'(write_ptr - issue_ptr);
  assign oldest_coef = entry[retire_ptr[1:0]];
  assign any_start   = start_normal | start_restart | start_refit;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 3'd0;
      issue_ptr  <= 3'd0;
      retire_ptr <= 3'd0;
    end else if (flush) begin
      issue_ptr  <= write_ptr;
      retire_ptr <= write_ptr;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (start_normal) begin
        issue_ptr <= issue_ptr + 3'd1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 3'd1;
      end
    end
  end

  // hypothesis store
  for (genvar e = 0; e < 4; e++) begin : g_entry
    hge_clock_gate u_cg (
      .clk     (clk),
      .en      ((push & (write_ptr[1:0] == 2'(e))) | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    logic [127:0] value;

    always_ff @(posedge entry_gclk[e]) begin
      value <= solver_coef;
    end

    assign entry[e] = value;
  end

  hge_clock_gate u_cg_refit (
    .clk     (clk),
    .en      (refit_from_oldest | refit_from_solver | ~rst_n),
    .test_en (scan_en),
    .gclk    (refit_gclk)
  );

  always_ff @(posedge refit_gclk) begin
    if (refit_from_oldest) begin
      refit_coef <= oldest_coef;
    end else begin
      refit_coef <= solver_coef;
    end
  end

  // pass source
  always_comb begin
    if (start_refit) begin
      source = refit_coef;
    end else if (start_restart) begin
      source = oldest_coef;
    end else begin
      source = entry[issue_ptr[1:0]];
    end
  end

  hge_clock_gate u_cg_current (
    .clk     (clk),
    .en      (any_start | ~rst_n),
    .test_en (scan_en),
    .gclk    (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    current <= source;
  end

  // One copy sits next to each arm and loads as the pass's first match reaches
  // the lanes. The copies are equal and must not be merged.
  hge_clock_gate u_cg_north (
    .clk     (clk),
    .en      (hyp_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (north_gclk)
  );

  hge_clock_gate u_cg_east (
    .clk     (clk),
    .en      (hyp_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (east_gclk)
  );

  always_ff @(posedge north_gclk) begin
    north <= current;
  end

  always_ff @(posedge east_gclk) begin
    east <= current;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (l < NORTH_LANES) begin : g_north
      assign lane_hyp[128*l +: 128] = north;
    end else begin : g_east
      assign lane_hyp[128*l +: 128] = east;
    end
  end

endmodule
