module hge_fma (
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] result
);

  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_ZERO   = 2'd1;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // stage 1: unpack the multiplicands, subnormals read as zero
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_exp = in_a[30:23];
  assign b_exp = in_b[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_special = (a_exp == 8'hFF);
  assign b_special = (b_exp == 8'hFF);
  assign a_nan = a_special & (in_a[22:0] != 23'd0);
  assign b_nan = b_special & (in_b[22:0] != 23'd0);
  assign a_inf = a_special & (in_a[22:0] == 23'd0);
  assign b_inf = b_special & (in_b[22:0] == 23'd0);

  logic [23:0] s2_ma;
  logic [23:0] s2_mb;
  logic [8:0]  s2_exp_sum;
  logic        s2_psign;
  logic        s2_pzero;
  logic        s2_pinf;
  logic        s2_pnan;

  always_ff @(posedge clk) begin
    s2_ma <= {1'b1, in_a[22:0]};
    s2_mb <= {1'b1, in_b[22:0]};
    s2_exp_sum <= {1'b0, a_exp} + {1'b0, b_exp};
    s2_psign <= in_a[31] ^ in_b[31];
    s2_pzero <= a_zero | b_zero;
    s2_pinf <= a_inf | b_inf;
    s2_pnan <= a_nan | b_nan | ((a_inf | b_inf) & (a_zero | b_zero));
  end

  // stage 2: first half of the multiply, addend alignment
  logic [7:0]   c_exp;
  logic         c_zero;
  logic         c_special;
  logic         c_nan;
  logic         c_inf;
  logic [23:0]  mc;
  logic [35:0]  product_low;
  logic [35:0]  product_high;
  logic signed [10:0] shift_raw;
  logic         c_dominates;
  logic         c_path;
  logic [6:0]   shift;
  logic [98:0]  c_shifted;
  logic [74:0]  c_window;
  logic         c_sticky;
  logic [1:0]   kind;
  logic         kind_sign;
  logic signed [9:0] base;

  assign c_exp = in_c[30:23];
  assign c_zero = (c_exp == 8'd0);
  assign c_special = (c_exp == 8'hFF);
  assign c_nan = c_special & (in_c[22:0] != 23'd0);
  assign c_inf = c_special & (in_c[22:0] == 23'd0);
  assign mc = {1'b1, in_c[22:0]};

  assign product_low = s2_ma * s2_mb[11:0];
  assign product_high = s2_ma * s2_mb[23:12];

  // the product's lsb sits at window bit 2 and c's lsb at bit 51 - shift;
  // a negative shift leaves the product below a quarter ulp of c, so c is the result
  assign shift_raw = $signed({2'b00, s2_exp_sum}) - $signed({3'b000, c_exp}) - 11'sd101;
  assign c_dominates = shift_raw[10];
  assign c_path = ~c_zero & (s2_pzero | c_dominates);

  always_comb begin
    if (c_path | shift_raw[10]) begin
      shift = 7'd0;
    end else if (shift_raw > 11'sd98) begin
      shift = 7'd98;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  assign c_shifted = {mc, 75'd0} >> shift;
  assign c_window = c_zero ? 75'd0 : c_shifted[98:24];
  assign c_sticky = ~c_zero & (c_shifted[23:0] != 24'd0);

  always_comb begin
    kind = KIND_NUMBER;
    kind_sign = 1'b0;
    if (s2_pnan | c_nan | (s2_pinf & c_inf & (s2_psign != in_c[31]))) begin
      kind = KIND_NAN;
    end else if (s2_pinf) begin
      kind = KIND_INF;
      kind_sign = s2_psign;
    end else if (c_inf) begin
      kind = KIND_INF;
      kind_sign = in_c[31];
    end else if (s2_pzero & c_zero) begin
      kind = KIND_ZERO;
      kind_sign = s2_psign & in_c[31];
    end
  end

  // biased result exponent = base + position of the sum's leading one
  assign base = c_path ? ($signed({2'b00, c_exp}) - 10'sd74) : ($signed({1'b0, s2_exp_sum}) - 10'sd175);

  logic [35:0]  s3_product_low;
  logic [35:0]  s3_product_high;
  logic         s3_product_kill;
  logic [74:0]  s3_c_window;
  logic         s3_c_sticky;
  logic         s3_subtract;
  logic         s3_psign;
  logic         s3_csign;
  logic signed [9:0] s3_base;
  logic [1:0]   s3_kind;
  logic         s3_kind_sign;

  always_ff @(posedge clk) begin
    s3_product_low <= product_low;
    s3_product_high <= product_high;
    s3_product_kill <= c_path;
    s3_c_window <= c_window;
    s3_c_sticky <= c_sticky;
    s3_subtract <= s2_psign ^ in_c[31];
    s3_psign <= s2_psign;
    s3_csign <= in_c[31];
    s3_base <= base;
    s3_kind <= kind;
    s3_kind_sign <= kind_sign;
  end

  // stage 3: second half of the multiply and the add
  logic [47:0] product;
  logic [75:0] product_window;
  logic [75:0] c_jammed;
  logic [75:0] sum;
  logic [76:0] difference;
  logic [75:0] difference_reverse;
  logic [75:0] magnitude;
  logic        magnitude_sign;

  assign product = {12'd0, s3_product_low} + {s3_product_high, 12'd0};
  assign product_window = s3_product_kill ? 76'd0 : {26'd0, product, 2'b00};
  assign c_jammed = {1'b0, s3_c_window[74:1], s3_c_window[0] | s3_c_sticky};
  assign sum = product_window + c_jammed;
  assign difference = {1'b0, product_window} - {1'b0, c_jammed};
  assign difference_reverse = c_jammed - product_window;

  always_comb begin
    if (!s3_subtract) begin
      magnitude = sum;
      magnitude_sign = s3_psign;
    end else if (difference[76]) begin
      magnitude = difference_reverse;
      magnitude_sign = s3_csign;
    end else begin
      magnitude = difference[75:0];
      magnitude_sign = s3_psign;
    end
  end

  logic [75:0] s4_magnitude;
  logic        s4_sign;
  logic signed [9:0] s4_base;
  logic [1:0]  s4_kind;
  logic        s4_kind_sign;

  always_ff @(posedge clk) begin
    s4_magnitude <= magnitude;
    s4_sign <= magnitude_sign;
    s4_base <= s3_base;
    s4_kind <= s3_kind;
    s4_kind_sign <= s3_kind_sign;
  end

  // stage 4: normalize
  logic [6:0]  leading_zeros;
  logic [75:0] normalized;
  logic        cancelled;
  logic signed [9:0] exponent;

  always_comb begin
    leading_zeros = 7'd76;
    for (int i = 0; i < 76; i++) begin
      if (s4_magnitude[i]) begin
        leading_zeros = 7'(75 - i);
      end
    end
  end

  assign cancelled = (s4_magnitude == 76'd0);
  assign normalized = s4_magnitude << leading_zeros;
  assign exponent = s4_base + 10'sd75 - $signed({3'b000, leading_zeros});

  logic [23:0] s5_kept;
  logic        s5_guard;
  logic        s5_sticky;
  logic signed [9:0] s5_exponent;
  logic        s5_sign;
  logic [1:0]  s5_kind;
  logic        s5_kind_sign;

  always_ff @(posedge clk) begin
    s5_kept <= normalized[75:52];
    s5_guard <= normalized[51];
    s5_sticky <= (normalized[50:0] != 51'd0);
    s5_exponent <= exponent;
    s5_sign <= s4_sign;
    if (s4_kind == KIND_NUMBER && cancelled) begin
      s5_kind <= KIND_ZERO;
      s5_kind_sign <= 1'b0;
    end else begin
      s5_kind <= s4_kind;
      s5_kind_sign <= s4_kind_sign;
    end
  end

  // stage 5: round to nearest even, overflow and flush
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] final_exponent;
  logic [22:0] final_fraction;

  assign round_up = s5_guard & (s5_sticky | s5_kept[0]);
  assign rounded = {1'b0, s5_kept} + {24'd0, round_up};
  assign final_exponent = rounded[24] ? (s5_exponent + 10'sd1) : s5_exponent;
  assign final_fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    case (s5_kind)
      KIND_NAN: result = 32'h7FC00000;
      KIND_INF: result = {s5_kind_sign, 8'hFF, 23'd0};
      KIND_ZERO: result = {s5_kind_sign, 31'd0};
      default: begin
        if (final_exponent >= 10'sd255) begin
          result = {s5_sign, 8'hFF, 23'd0};
        end else if (final_exponent <= 10'sd0) begin
          result = {s5_sign, 31'd0};
        end else begin
          result = {s5_sign, final_exponent[7:0], final_fraction};
        end
      end
    endcase
  end

endmodule
