module hge_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_refit,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_tag,
  input  logic [63:0]      in_match,
  input  logic [127:0]     in_hyp,
  input  logic [15:0]      inlier_thr,
  output logic             out_valid,
  output logic             out_inlier,
  output logic             out_last,
  output logic             out_tag,
  output logic             out_refit,
  output logic             prod_valid,
  output logic [1:0]       prod_phase,
  output logic [6*36-1:0]  prod
);

  localparam int MULTIPLIERS = 7;

  // match age: bit k is set k cycles after in_valid
  logic [7:1]  stage_valid;
  logic [10:1] stage_refit;
  logic [7:1]  stage_last;
  logic [7:1]  stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_refit <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], in_valid};
      stage_refit <= {stage_refit[9:1], in_valid & in_refit};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[6:1], in_last};
    stage_tag  <= {stage_tag[6:1], in_tag};
  end

  assign out_valid = stage_valid[7];
  assign out_refit = stage_refit[7];
  assign out_last  = stage_last[7];
  assign out_tag   = stage_tag[7];

  // match and hypothesis registers
  logic        clk_match;
  logic        clk_hyp;
  logic        clk_hold;
  logic        clk_offset;
  logic [63:0]  match_q;
  logic [127:0] hyp_q;
  logic [63:0]  hold_q;
  logic [31:0]  offset_q;

  hge_clock_gate u_gate_match (
    .clk     (clk),
    .en      (in_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_match)
  );

  hge_clock_gate u_gate_hyp (
    .clk     (clk),
    .en      ((in_valid & in_first) | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_hyp)
  );

  hge_clock_gate u_gate_hold (
    .clk     (clk),
    .en      (stage_refit[4] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_hold)
  );

  hge_clock_gate u_gate_offset (
    .clk     (clk),
    .en      (stage_valid[1] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_offset)
  );

  always_ff @(posedge clk_match) begin
    match_q <= in_match;
  end

  always_ff @(posedge clk_hyp) begin
    hyp_q <= in_hyp;
  end

  always_ff @(posedge clk_hold) begin
    hold_q <= match_q;
  end

  // h13 and h23 follow the match, because the next pass may load hyp_q first
  always_ff @(posedge clk_offset) begin
    offset_q <= {hyp_q[80 +: 16], hyp_q[32 +: 16]};
  end

  logic [15:0] in_x;
  logic [15:0] in_y;
  logic [15:0] match_x;
  logic [15:0] match_y;
  logic [15:0] match_u;
  logic [15:0] match_v;
  logic [15:0] hold_x;
  logic [15:0] hold_y;
  logic [15:0] hold_u;
  logic [15:0] hold_v;
  logic [15:0] h11;
  logic [15:0] h12;
  logic [15:0] h21;
  logic [15:0] h22;
  logic [15:0] h31_now;
  logic [15:0] h32_now;

  assign in_x    = in_match[15:0];
  assign in_y    = in_match[31:16];
  assign match_x = match_q[15:0];
  assign match_y = match_q[31:16];
  assign match_u = match_q[47:32];
  assign match_v = match_q[63:48];
  assign hold_x  = hold_q[15:0];
  assign hold_y  = hold_q[31:16];
  assign hold_u  = hold_q[47:32];
  assign hold_v  = hold_q[63:48];
  assign h11     = hyp_q[0 +: 16];
  assign h12     = hyp_q[16 +: 16];
  assign h21     = hyp_q[48 +: 16];
  assign h22     = hyp_q[64 +: 16];
  assign h31_now = in_first ? in_hyp[96 +: 16] : hyp_q[96 +: 16];
  assign h32_now = in_first ? in_hyp[112 +: 16] : hyp_q[112 +: 16];

  // multiplier schedule
  // A scoring match multiplies on multipliers 0 and 1 at ages 1 and 2 and on 2 and 3 at ages 2 and 3, so
  // scoring matches two cycles apart never collide. A refit match adds 20 products and keeps each of the
  // seven busy for four consecutive ages, so the next match of either kind must come four or more cycles
  // after it.
  logic        [15:0] mul_a_next [MULTIPLIERS];
  logic        [15:0] mul_b_next [MULTIPLIERS];
  logic               mul_load   [MULTIPLIERS];
  logic signed [31:0] mul_p      [MULTIPLIERS];

  logic [15:0] d16;
  logic [15:0] uxh;
  logic [15:0] uyh;
  logic [15:0] vxh;
  logic [15:0] vyh;
  logic [15:0] r2h;
  logic [15:0] r2xh;
  logic [15:0] r2yh;

  always_comb begin
    // h31 X, h11 X, U U, U X
    mul_load[0]   = in_valid | stage_valid[1] | stage_refit[2] | stage_refit[3];
    mul_a_next[0] = ({16{in_valid}} & in_x)
                  | ({16{stage_valid[1]}} & match_x)
                  | ({16{stage_refit[2] | stage_refit[3]}} & match_u);
    mul_b_next[0] = ({16{in_valid}} & h31_now)
                  | ({16{stage_valid[1]}} & h11)
                  | ({16{stage_refit[2]}} & match_u)
                  | ({16{stage_refit[3]}} & match_x);

    // h32 Y, h12 Y, V V, U Y
    mul_load[1]   = in_valid | stage_valid[1] | stage_refit[2] | stage_refit[3];
    mul_a_next[1] = ({16{in_valid}} & in_y)
                  | ({16{stage_valid[1] | stage_refit[3]}} & match_y)
                  | ({16{stage_refit[2]}} & match_v);
    mul_b_next[1] = ({16{in_valid}} & h32_now)
                  | ({16{stage_valid[1]}} & h12)
                  | ({16{stage_refit[2]}} & match_v)
                  | ({16{stage_refit[3]}} & match_u);

    // h21 X, U d16, V X, X X
    mul_load[2]   = stage_valid[1] | stage_valid[2] | stage_refit[3] | stage_refit[4];
    mul_a_next[2] = ({16{stage_valid[1] | stage_refit[3] | stage_refit[4]}} & match_x)
                  | ({16{stage_valid[2]}} & match_u);
    mul_b_next[2] = ({16{stage_valid[1]}} & h21)
                  | ({16{stage_valid[2]}} & d16)
                  | ({16{stage_refit[3]}} & match_v)
                  | ({16{stage_refit[4]}} & match_x);

    // h22 Y, V d16, V Y, X Y
    mul_load[3]   = stage_valid[1] | stage_valid[2] | stage_refit[3] | stage_refit[4];
    mul_a_next[3] = ({16{stage_valid[1] | stage_refit[3] | stage_refit[4]}} & match_y)
                  | ({16{stage_valid[2]}} & match_v);
    mul_b_next[3] = ({16{stage_valid[1]}} & h22)
                  | ({16{stage_valid[2]}} & d16)
                  | ({16{stage_refit[3]}} & match_v)
                  | ({16{stage_refit[4]}} & match_x);

    // Y Y, uxh X, vxh X, vxh Y
    mul_load[4]   = stage_refit[4] | stage_refit[5] | stage_refit[6] | stage_refit[7];
    mul_a_next[4] = ({16{stage_refit[4]}} & match_y)
                  | ({16{stage_refit[5]}} & uxh)
                  | ({16{stage_refit[6] | stage_refit[7]}} & vxh);
    mul_b_next[4] = ({16{stage_refit[4]}} & match_y)
                  | ({16{stage_refit[5] | stage_refit[6]}} & hold_x)
                  | ({16{stage_refit[7]}} & hold_y);

    // r2h X, uxh Y, r2xh X, r2xh Y
    mul_load[5]   = stage_refit[5] | stage_refit[6] | stage_refit[7] | stage_refit[8];
    mul_a_next[5] = ({16{stage_refit[5]}} & r2h)
                  | ({16{stage_refit[6]}} & uxh)
                  | ({16{stage_refit[7] | stage_refit[8]}} & r2xh);
    mul_b_next[5] = ({16{stage_refit[5] | stage_refit[7]}} & hold_x)
                  | ({16{stage_refit[6] | stage_refit[8]}} & hold_y);

    // r2h Y, uyh Y, vyh Y, r2yh Y
    mul_load[6]   = stage_refit[5] | stage_refit[6] | stage_refit[7] | stage_refit[8];
    mul_a_next[6] = ({16{stage_refit[5]}} & r2h)
                  | ({16{stage_refit[6]}} & uyh)
                  | ({16{stage_refit[7]}} & vyh)
                  | ({16{stage_refit[8]}} & r2yh);
    mul_b_next[6] = hold_y;
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_mul
    logic               clk_operand;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;

    hge_clock_gate u_gate_operand (
      .clk     (clk),
      .en      (mul_load[m] | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_operand)
    );

    always_ff @(posedge clk_operand) begin
      operand_a <= mul_a_next[m];
      operand_b <= mul_b_next[m];
    end

    assign mul_p[m] = operand_a * operand_b;
  end

  // scoring products
  logic               clk_score_low;
  logic               clk_score_high;
  logic signed [31:0] score_p0;
  logic signed [31:0] score_p1;
  logic signed [31:0] score_p2;
  logic signed [31:0] score_p3;

  hge_clock_gate u_gate_score_low (
    .clk     (clk),
    .en      (stage_valid[1] | stage_valid[2] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_score_low)
  );

  hge_clock_gate u_gate_score_high (
    .clk     (clk),
    .en      (stage_valid[2] | stage_valid[3] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_score_high)
  );

  always_ff @(posedge clk_score_low) begin
    score_p0 <= mul_p[0];
    score_p1 <= mul_p[1];
  end

  always_ff @(posedge clk_score_high) begin
    score_p2 <= mul_p[2];
    score_p3 <= mul_p[3];
  end

  // projective denominator
  logic signed [33:0] den;
  logic signed [19:0] den_code;

  assign den      = 34'(score_p0) + 34'(score_p1) + 34'sd268435456;
  assign den_code = den[33:14];

  always_comb begin
    if (den_code > 20'sd32767) begin
      d16 = 16'h7fff;
    end else if (den_code < -20'sd32768) begin
      d16 = 16'h8000;
    end else begin
      d16 = den_code[15:0];
    end
  end

  // numerators
  logic               clk_numer;
  logic signed [15:0] h13_held;
  logic signed [15:0] h23_held;
  logic signed [33:0] nu_q;
  logic signed [33:0] nv_q;

  assign h13_held = offset_q[15:0];
  assign h23_held = offset_q[31:16];

  hge_clock_gate u_gate_numer (
    .clk     (clk),
    .en      (stage_valid[3] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_numer)
  );

  always_ff @(posedge clk_numer) begin
    nu_q <= 34'(score_p0) + 34'(score_p1) + 34'($signed({h13_held, 15'd0}));
    nv_q <= 34'(score_p2) + 34'(score_p3) + 34'($signed({h23_held, 15'd0}));
  end

  // residual magnitudes
  // Both signs of each residual are formed side by side, so the magnitude costs a select here instead of a
  // negation in front of the error sum.
  logic               clk_resid;
  logic signed [34:0] ru_up;
  logic signed [34:0] ru_down;
  logic signed [34:0] rv_up;
  logic signed [34:0] rv_down;
  logic        [33:0] ru_mag;
  logic        [33:0] rv_mag;

  assign ru_up   = 35'(score_p2) - $signed({nu_q, 1'b0});
  assign ru_down = $signed({nu_q, 1'b0}) - 35'(score_p2);
  assign rv_up   = 35'(score_p3) - $signed({nv_q, 1'b0});
  assign rv_down = $signed({nv_q, 1'b0}) - 35'(score_p3);

  hge_clock_gate u_gate_resid (
    .clk     (clk),
    .en      (stage_valid[4] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_resid)
  );

  always_ff @(posedge clk_resid) begin
    ru_mag <= ru_up[34] ? ru_down[33:0] : ru_up[33:0];
    rv_mag <= rv_up[34] ? rv_down[33:0] : rv_up[33:0];
  end

  // error code
  logic        clk_error;
  logic [34:0] error_sum;
  logic [15:0] e16_q;

  assign error_sum = ru_mag + rv_mag;

  hge_clock_gate u_gate_error (
    .clk     (clk),
    .en      (stage_valid[5] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_error)
  );

  always_ff @(posedge clk_error) begin
    e16_q <= (|error_sum[34:30]) ? 16'hffff : error_sum[29:14];
  end

  // inlier test and weight band
  logic [3:0] weight_q;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      out_inlier  <= e16_q < inlier_thr;
      weight_q[3] <= e16_q < {3'd0, inlier_thr[15:3]};
      weight_q[2] <= (e16_q >= {3'd0, inlier_thr[15:3]}) & (e16_q < {2'd0, inlier_thr[15:2]});
      weight_q[1] <= (e16_q >= {2'd0, inlier_thr[15:2]}) & (e16_q < {1'd0, inlier_thr[15:1]});
      weight_q[0] <= (e16_q >= {1'd0, inlier_thr[15:1]}) & (e16_q < inlier_thr);
    end
  end

  // refit products, one register per term
  logic        clk_term3;
  logic        clk_term4;
  logic        clk_term5;
  logic        clk_term6;
  logic        clk_term7;
  logic        clk_term8;
  logic        clk_term9;
  logic [31:0] uu;
  logic [31:0] vv;
  logic [31:0] ux;
  logic [31:0] uy;
  logic [31:0] vx;
  logic [31:0] vy;
  logic [31:0] xx;
  logic [31:0] xy;
  logic [31:0] yy;
  logic [31:0] uxx;
  logic [31:0] uxy;
  logic [31:0] uyy;
  logic [31:0] vxx;
  logic [31:0] vxy;
  logic [31:0] vyy;
  logic [31:0] r2x;
  logic [31:0] r2y;
  logic [31:0] r2xx;
  logic [31:0] r2xy;
  logic [31:0] r2yy;
  logic [31:0] r2;

  hge_clock_gate u_gate_term3 (
    .clk     (clk),
    .en      (stage_refit[3] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term3)
  );

  hge_clock_gate u_gate_term4 (
    .clk     (clk),
    .en      (stage_refit[4] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term4)
  );

  hge_clock_gate u_gate_term5 (
    .clk     (clk),
    .en      (stage_refit[5] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term5)
  );

  hge_clock_gate u_gate_term6 (
    .clk     (clk),
    .en      (stage_refit[6] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term6)
  );

  hge_clock_gate u_gate_term7 (
    .clk     (clk),
    .en      (stage_refit[7] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term7)
  );

  hge_clock_gate u_gate_term8 (
    .clk     (clk),
    .en      (stage_refit[8] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term8)
  );

  hge_clock_gate u_gate_term9 (
    .clk     (clk),
    .en      (stage_refit[9] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_term9)
  );

  always_ff @(posedge clk_term3) begin
    uu <= mul_p[0];
    vv <= mul_p[1];
  end

  always_ff @(posedge clk_term4) begin
    ux <= mul_p[0];
    uy <= mul_p[1];
    vx <= mul_p[2];
    vy <= mul_p[3];
  end

  always_ff @(posedge clk_term5) begin
    xx <= mul_p[2];
    xy <= mul_p[3];
    yy <= mul_p[4];
  end

  always_ff @(posedge clk_term6) begin
    uxx <= mul_p[4];
    r2x <= mul_p[5];
    r2y <= mul_p[6];
  end

  always_ff @(posedge clk_term7) begin
    vxx <= mul_p[4];
    uxy <= mul_p[5];
    uyy <= mul_p[6];
  end

  always_ff @(posedge clk_term8) begin
    vxy  <= mul_p[4];
    r2xx <= mul_p[5];
    vyy  <= mul_p[6];
  end

  always_ff @(posedge clk_term9) begin
    r2xy <= mul_p[5];
    r2yy <= mul_p[6];
  end

  // squares are never negative, so their sum fits 32 bits unsigned
  assign r2   = uu + vv;
  assign r2h  = {1'b0, r2[31:17]};
  assign uxh  = ux[31:16];
  assign uyh  = uy[31:16];
  assign vxh  = vx[31:16];
  assign vyh  = vy[31:16];
  assign r2xh = r2x[31:16];
  assign r2yh = r2y[31:16];

  // weighted output, one phase a cycle
  logic        clk_prod;
  logic        phase_0;
  logic        phase_1;
  logic        phase_2;
  logic        phase_3;
  logic [31:0] term [6];
  logic [35:0] weighted [6];

  assign phase_0 = stage_refit[7];
  assign phase_1 = stage_refit[8];
  assign phase_2 = stage_refit[9];
  assign phase_3 = stage_refit[10];

  always_comb begin
    term[0] = ({32{phase_0}} & 32'd1)
            | ({32{phase_1}} & xy)
            | ({32{phase_2}} & uxx)
            | ({32{phase_3}} & r2x);
    term[1] = ({32{phase_0}} & {{16{hold_x[15]}}, hold_x})
            | ({32{phase_1}} & yy)
            | ({32{phase_2}} & uxy)
            | ({32{phase_3}} & r2y);
    term[2] = ({32{phase_0}} & {{16{hold_y[15]}}, hold_y})
            | ({32{phase_1}} & ux)
            | ({32{phase_2}} & uyy)
            | ({32{phase_3}} & r2xx);
    term[3] = ({32{phase_0}} & {{16{hold_u[15]}}, hold_u})
            | ({32{phase_1}} & uy)
            | ({32{phase_2}} & vxx)
            | ({32{phase_3}} & r2xy);
    term[4] = ({32{phase_0}} & {{16{hold_v[15]}}, hold_v})
            | ({32{phase_1}} & vx)
            | ({32{phase_2}} & vxy)
            | ({32{phase_3}} & r2yy);
    term[5] = ({32{phase_0}} & xx)
            | ({32{phase_1}} & vy)
            | ({32{phase_2}} & vyy);
  end

  for (genvar k = 0; k < 6; k++) begin : g_weight
    logic [35:0] wide;

    assign wide        = {{4{term[k][31]}}, term[k]};
    assign weighted[k] = ({36{weight_q[0]}} & wide)
                       | ({36{weight_q[1]}} & {wide[34:0], 1'b0})
                       | ({36{weight_q[2]}} & {wide[33:0], 2'b0})
                       | ({36{weight_q[3]}} & {wide[32:0], 3'b0});
  end

  // the register also loads the cycle after the last phase, so prod reads zero whenever prod_valid is low
  hge_clock_gate u_gate_prod (
    .clk     (clk),
    .en      (phase_0 | phase_1 | phase_2 | phase_3 | prod_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_prod)
  );

  always_ff @(posedge clk_prod) begin
    prod <= {weighted[5], weighted[4], weighted[3], weighted[2], weighted[1], weighted[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_phase <= 2'd0;
    end else begin
      prod_valid <= phase_0 | phase_1 | phase_2 | phase_3;
      prod_phase <= {phase_2 | phase_3, phase_1 | phase_3};
    end
  end

endmodule
