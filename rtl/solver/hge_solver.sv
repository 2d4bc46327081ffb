module hge_solver (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [31:0]     cfg_pivot_min,
  input  logic [31:0]     cfg_area_min,
  input  logic            slot_we,
  input  logic [1:0]      slot_sel,
  input  logic [63:0]     slot_data,
  output logic            slots_free,
  output logic            idle,
  input  logic            attempt_start,
  input  logic            refit_start,
  input  logic [23*48-1:0] refit_sums,
  output logic            done,
  output logic            done_refit,
  output logic            done_reject,
  output logic            done_pretest,
  output logic [127:0]    done_coef,
  input  logic            abort
);

  // operand sources
  localparam logic [2:0] A_PORT   = 3'd0;
  localparam logic [2:0] A_FACTOR = 3'd1;
  localparam logic [2:0] A_PIVOT  = 3'd2;
  localparam logic [2:0] A_RECIP  = 3'd3;
  localparam logic [2:0] A_ACC    = 3'd4;
  localparam logic [2:0] A_HIGH   = 3'd5;
  localparam logic [2:0] A_ZERO   = 3'd6;

  localparam logic [2:0] B_PORT   = 3'd0;
  localparam logic [2:0] B_FACTOR = 3'd1;
  localparam logic [2:0] B_RECIP  = 3'd2;
  localparam logic [2:0] B_ERROR  = 3'd3;
  localparam logic [2:0] B_ONE    = 3'd4;
  localparam logic [2:0] B_ZERO   = 3'd5;
  localparam logic [2:0] B_SEED   = 3'd6;

  localparam logic [2:0] C_PORT   = 3'd0;
  localparam logic [2:0] C_RECIP  = 3'd1;
  localparam logic [2:0] C_ONE    = 3'd2;
  localparam logic [2:0] C_NZERO  = 3'd3;
  localparam logic [2:0] C_LOW    = 3'd4;
  localparam logic [2:0] C_ACC    = 3'd5;

  // write addresses: matrix 0..71 (row * 9 + column), factor banks 72..87, then the scalars
  localparam logic [6:0] W_FACTOR = 7'd72;
  localparam logic [6:0] W_RECIP  = 7'd88;
  localparam logic [6:0] W_ERROR  = 7'd89;
  localparam logic [6:0] W_ACC    = 7'd90;
  localparam logic [6:0] W_NONE   = 7'd127;

  localparam logic [31:0] FP_ONE = 32'h3F800000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h80000000;

  typedef struct packed {
    logic [2:0] a_sel;
    logic       a_neg;
    logic [2:0] b_sel;
    logic [2:0] c_sel;
    logic       c_neg;
    logic       a_forward;
    logic       b_forward;
    logic       c_forward;
    logic [6:0] first;
    logic [6:0] second;
    logic [3:0] factor;
    logic [6:0] dest;
    logic [6:0] dest_copy;
    logic       cand;
    logic       cand_last;
    logic [2:0] cand_index;
    logic [2:0] cand_row;
    logic       coef;
    logic [2:0] coef_index;
  } op_t;

  typedef struct packed {
    logic [6:0] dest;
    logic [6:0] dest_copy;
    logic       cand;
    logic       cand_last;
    logic [2:0] cand_index;
    logic [2:0] cand_row;
    logic       coef;
    logic [2:0] coef_index;
  } tag_t;

  typedef enum logic [3:0] {
    CHAIN_IDLE,
    CHAIN_PIVOT,
    CHAIN_SETUP,
    CHAIN_N2,
    CHAIN_N3,
    CHAIN_N4,
    CHAIN_FACTOR,
    CHAIN_CRITICAL,
    CHAIN_DIAGONAL,
    CHAIN_BACK,
    CHAIN_FINISH,
    CHAIN_HALT
  } chain_state_t;

  typedef enum logic [2:0] {
    BULK_IDLE,
    BULK_LOAD,
    BULK_WAIT,
    BULK_RUN,
    BULK_DONE
  } bulk_state_t;

  function automatic logic [6:0] entry_at(input logic [2:0] row, input logic [3:0] column);
    return 7'({row, 3'd0}) + 7'(row) + 7'(column);
  endfunction

  function automatic logic [6:0] factor_cell(input logic bank, input logic [2:0] row);
    return W_FACTOR + 7'({bank, row});
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] rows);
    return rows & (~rows + 8'd1);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // register read by each operand, W_NONE for constants and held values
  function automatic logic [6:0] source_a(input op_t op);
    case (op.a_sel)
      A_PORT: return op.first;
      A_FACTOR: return W_FACTOR + 7'(op.factor);
      A_RECIP: return W_RECIP;
      A_ACC: return W_ACC;
      default: return W_NONE;
    endcase
  endfunction

  function automatic logic [6:0] source_b(input op_t op);
    case (op.b_sel)
      B_PORT: return op.first;
      B_FACTOR: return W_FACTOR + 7'(op.factor);
      B_RECIP: return W_RECIP;
      B_ERROR: return W_ERROR;
      default: return W_NONE;
    endcase
  endfunction

  function automatic logic [6:0] source_c(input op_t op);
    case (op.c_sel)
      C_PORT: return op.second;
      C_RECIP: return W_RECIP;
      C_ACC: return W_ACC;
      default: return W_NONE;
    endcase
  endfunction

  // an op in stages 1 to 3 will write a source too late; one in stage 4 is forwarded.
  // Second destinations are not checked: each is read only long after its write (loads, factors
  // kept for back substitution, reciprocal copies).
  function automatic logic conflict(input op_t op, input logic valid, input logic [6:0] dest);
    logic hit;
    hit = (source_a(op) == dest) | (source_b(op) == dest) | (source_c(op) == dest);
    return valid & hit & (dest != W_NONE);
  endfunction

  function automatic op_t forwarded(input op_t op, input logic valid, input logic [6:0] dest);
    op_t marked;
    marked = op;
    marked.a_forward = valid & (dest != W_NONE) & (source_a(op) == dest);
    marked.b_forward = valid & (dest != W_NONE) & (source_b(op) == dest);
    marked.c_forward = valid & (dest != W_NONE) & (source_c(op) == dest);
    return marked;
  endfunction

  function automatic tag_t tag_of(input op_t op);
    tag_t tag;
    tag.dest = op.dest;
    tag.dest_copy = op.dest_copy;
    tag.cand = op.cand;
    tag.cand_last = op.cand_last;
    tag.cand_index = op.cand_index;
    tag.cand_row = op.cand_row;
    tag.coef = op.coef;
    tag.coef_index = op.coef_index;
    return tag;
  endfunction

  function automatic op_t nop();
    op_t op;
    op = '0;
    op.dest = W_NONE;
    op.dest_copy = W_NONE;
    return op;
  endfunction

  // sample slots
  logic [63:0] slot [4];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        gclk;
    logic [63:0] value;

    hge_clock_gate u_gate (
      .clk     (clk),
      .en      ((slot_we & (slot_sel == 2'(s))) | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= slot_data;
    end

    assign slot[s] = value;
  end

  // run control
  logic        busy;
  logic        refit;
  logic        ones_pending;
  logic        start;
  logic        finish;
  logic        finish_reject;
  logic        finish_pretest;
  logic        kill;
  logic        late_fail;
  logic        pivot_failed;
  logic        coef_fail;
  logic        slots_free_q;

  assign start = (attempt_start | refit_start) & ~busy;
  assign idle = ~busy;

  // pre-test
  logic pretest_reading;
  logic pretest_finished;
  logic pretest_reject;

  hge_pretest u_pretest (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (attempt_start & ~busy),
    .abort    (abort | finish),
    .records  ({slot[3], slot[2], slot[1], slot[0]}),
    .area_min (cfg_area_min),
    .reading  (pretest_reading),
    .finished (pretest_finished),
    .reject   (pretest_reject)
  );

  // pipeline registers
  logic        s1_valid;
  op_t         s1_op;
  logic        s2_valid;
  tag_t        s2_tag;
  logic [31:0] s2_c;
  logic        s3_valid;
  tag_t        s3_tag;
  logic        s4_valid;
  tag_t        s4_tag;
  logic        s5_valid;
  tag_t        s5_tag;
  logic        res_valid;
  logic        res_coef;
  logic [2:0]  res_coef_index;
  logic [31:0] res_value;

  // scalar registers
  logic [31:0] seed;
  logic [31:0] recip_q;
  logic [31:0] error_q;
  logic [31:0] acc_q;
  logic [31:0] high_q;
  logic [31:0] low_q;

  // pivot search
  logic        best_valid;
  logic [31:0] best_value;
  logic [2:0]  best_index;
  logic [2:0]  best_row;
  logic        pivot_ready;
  logic        pivot_arrives;

  // row order
  logic [2:0]  row_order [8];
  logic [2:0]  row_place [8];
  logic [7:0]  done_rows;

  // chain stream: pivot, reciprocal, factors, critical column, back substitution
  chain_state_t chain_state;
  logic [2:0]   chain_step;
  logic [3:0]   chain_steps_done;
  logic [7:0]   chain_rows;
  logic [2:0]   chain_i;
  logic [3:0]   chain_j;
  logic [2:0]   row_i;
  logic [2:0]   row_j;
  logic [2:0]   pivot_row;

  // bulk stream: loads, then the remaining columns of each step
  bulk_state_t bulk_state;
  logic [5:0]  bulk_load;
  logic [2:0]  bulk_step;
  logic [3:0]  bulk_column;
  logic [3:0]  bulk_steps_done;
  logic [7:0]  bulk_rows;
  logic [7:0]  bulk_active;
  logic [2:0]  bulk_pivot;

  // loads, held as sign and magnitude
  logic        load_high_negative;
  logic [23:0] load_high;
  logic        load_low_negative;
  logic [23:0] load_low;
  logic [4:0]  load_scale;
  logic [7:0]  load_entry;

  // register file
  logic [31:0] first_data;
  logic [31:0] second_data;
  logic [31:0] factor_data;
  logic [31:0] fma_result;

  hge_solver_rf u_rf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (s5_valid),
    .write_first  (s5_tag.dest),
    .write_second (s5_tag.dest_copy),
    .write_clear  (start),
    .write_ones   (ones_pending),
    .write_data   (fma_result),
    .read_first   (s1_op.first),
    .read_second  (s1_op.second),
    .read_factor  (s1_op.factor),
    .first_data   (first_data),
    .second_data  (second_data),
    .factor_data  (factor_data)
  );

  // stage 1 operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_comb begin
    case (s1_op.a_sel)
      A_PORT: operand_a = first_data;
      A_FACTOR: operand_a = factor_data;
      A_PIVOT: operand_a = best_value;
      A_RECIP: operand_a = recip_q;
      A_ACC: operand_a = acc_q;
      A_HIGH: operand_a = high_q;
      default: operand_a = 32'd0;
    endcase
    if (s1_op.a_forward) begin
      operand_a = fma_result;
    end
    operand_a[31] = operand_a[31] ^ s1_op.a_neg;
  end

  always_comb begin
    case (s1_op.b_sel)
      B_PORT: operand_b = first_data;
      B_FACTOR: operand_b = factor_data;
      B_RECIP: operand_b = recip_q;
      B_ERROR: operand_b = error_q;
      B_ONE: operand_b = FP_ONE;
      B_SEED: operand_b = seed;
      default: operand_b = 32'd0;
    endcase
    if (s1_op.b_forward) begin
      operand_b = fma_result;
    end
  end

  always_comb begin
    case (s1_op.c_sel)
      C_PORT: operand_c = second_data;
      C_RECIP: operand_c = recip_q;
      C_ONE: operand_c = FP_ONE;
      C_NZERO: operand_c = FP_NEG_ZERO;
      C_ACC: operand_c = acc_q;
      default: operand_c = low_q;
    endcase
    if (s1_op.c_forward) begin
      operand_c = fma_result;
    end
    operand_c[31] = operand_c[31] ^ s1_op.c_neg;
  end

  hge_fma u_fma (
    .clk    (clk),
    .in_a   (operand_a),
    .in_b   (operand_b),
    .in_c   (s2_c),
    .result (fma_result)
  );

  // load conversions
  logic [31:0] high_value;
  logic [31:0] low_value;

  hge_i2f u_high (
    .negative  (load_high_negative),
    .magnitude (load_high),
    .scale     (8'sd24 - 8'(load_scale)),
    .result    (high_value)
  );

  hge_i2f u_low (
    .negative  (load_low_negative),
    .magnitude (load_low),
    .scale     (-8'(load_scale)),
    .result    (low_value)
  );

  // refit load table: sum, negate, row, column; (0, 0) first as the first pivot
  function automatic logic [12:0] refit_entry(input logic [5:0] n);
    logic [4:0] sum;
    logic       negate;
    logic [2:0] row;
    logic [3:0] column;
    case (n)
      6'd0: {sum, negate, row, column} = {5'd5, 1'b0, 3'd0, 4'd0};
      6'd1: {sum, negate, row, column} = {5'd6, 1'b0, 3'd0, 4'd1};
      6'd2: {sum, negate, row, column} = {5'd1, 1'b0, 3'd0, 4'd2};
      6'd3: {sum, negate, row, column} = {5'd12, 1'b1, 3'd0, 4'd6};
      6'd4: {sum, negate, row, column} = {5'd13, 1'b1, 3'd0, 4'd7};
      6'd5: {sum, negate, row, column} = {5'd8, 1'b0, 3'd0, 4'd8};
      6'd6: {sum, negate, row, column} = {5'd7, 1'b0, 3'd1, 4'd1};
      6'd7: {sum, negate, row, column} = {5'd2, 1'b0, 3'd1, 4'd2};
      6'd8: {sum, negate, row, column} = {5'd13, 1'b1, 3'd1, 4'd6};
      6'd9: {sum, negate, row, column} = {5'd14, 1'b1, 3'd1, 4'd7};
      6'd10: {sum, negate, row, column} = {5'd9, 1'b0, 3'd1, 4'd8};
      6'd11: {sum, negate, row, column} = {5'd0, 1'b0, 3'd2, 4'd2};
      6'd12: {sum, negate, row, column} = {5'd8, 1'b1, 3'd2, 4'd6};
      6'd13: {sum, negate, row, column} = {5'd9, 1'b1, 3'd2, 4'd7};
      6'd14: {sum, negate, row, column} = {5'd3, 1'b0, 3'd2, 4'd8};
      6'd15: {sum, negate, row, column} = {5'd5, 1'b0, 3'd3, 4'd3};
      6'd16: {sum, negate, row, column} = {5'd6, 1'b0, 3'd3, 4'd4};
      6'd17: {sum, negate, row, column} = {5'd1, 1'b0, 3'd3, 4'd5};
      6'd18: {sum, negate, row, column} = {5'd15, 1'b1, 3'd3, 4'd6};
      6'd19: {sum, negate, row, column} = {5'd16, 1'b1, 3'd3, 4'd7};
      6'd20: {sum, negate, row, column} = {5'd10, 1'b0, 3'd3, 4'd8};
      6'd21: {sum, negate, row, column} = {5'd7, 1'b0, 3'd4, 4'd4};
      6'd22: {sum, negate, row, column} = {5'd2, 1'b0, 3'd4, 4'd5};
      6'd23: {sum, negate, row, column} = {5'd16, 1'b1, 3'd4, 4'd6};
      6'd24: {sum, negate, row, column} = {5'd17, 1'b1, 3'd4, 4'd7};
      6'd25: {sum, negate, row, column} = {5'd11, 1'b0, 3'd4, 4'd8};
      6'd26: {sum, negate, row, column} = {5'd0, 1'b0, 3'd5, 4'd5};
      6'd27: {sum, negate, row, column} = {5'd10, 1'b1, 3'd5, 4'd6};
      6'd28: {sum, negate, row, column} = {5'd11, 1'b1, 3'd5, 4'd7};
      6'd29: {sum, negate, row, column} = {5'd4, 1'b0, 3'd5, 4'd8};
      6'd30: {sum, negate, row, column} = {5'd20, 1'b0, 3'd6, 4'd6};
      6'd31: {sum, negate, row, column} = {5'd21, 1'b0, 3'd6, 4'd7};
      6'd32: {sum, negate, row, column} = {5'd18, 1'b1, 3'd6, 4'd8};
      6'd33: {sum, negate, row, column} = {5'd22, 1'b0, 3'd7, 4'd7};
      default: {sum, negate, row, column} = {5'd19, 1'b1, 3'd7, 4'd8};
    endcase
    return {sum, negate, row, column};
  endfunction

  function automatic logic [4:0] sum_scale(input logic [4:0] sum);
    if (sum == 5'd0) begin
      return 5'd0;
    end else if (sum <= 5'd4) begin
      return 5'd15;
    end else if (sum <= 5'd11) begin
      return 5'd30;
    end else if (sum <= 5'd17) begin
      return 5'd29;
    end else if (sum <= 5'd19) begin
      return 5'd28;
    end else begin
      return 5'd27;
    end
  endfunction

  localparam int REFIT_LOADS = 35;
  localparam int MINIMAL_LOADS = 32;

  // next load word: for the minimal solve a code of the slots, for the refit a sum split at bit 24
  logic [5:0]  load_next;
  logic        load_next_refit;
  logic [12:0] load_next_entry;
  logic [47:0] load_next_sum;
  logic [15:0] load_next_code;
  logic [15:0] load_next_magnitude;
  logic [23:0] load_next_high;
  logic [23:0] load_next_low;

  // while idle the counter rests at 63, so the first load word is ready at the start pulse
  assign load_next = bulk_load + 6'd1;
  assign load_next_refit = busy ? refit : refit_start;
  assign load_next_entry = refit_entry(load_next);
  assign load_next_sum = (load_next_entry[12:8] < 5'd23) ? refit_sums[48 * load_next_entry[12:8] +: 48] : 48'd0;
  assign load_next_code = slot[load_next[1:0]][16 * load_next[3:2] +: 16];
  assign load_next_high = load_next_sum[47] ? (24'd0 - load_next_sum[47:24]) : load_next_sum[47:24];
  assign load_next_magnitude = load_next_code[15] ? (16'd0 - load_next_code) : load_next_code;
  assign load_next_low = load_next_refit ? load_next_sum[23:0] : {8'd0, load_next_magnitude};

  // stream ops
  op_t  chain_op;
  logic chain_request;
  op_t  bulk_op;
  logic bulk_request;
  logic chain_grant;
  logic bulk_grant;
  logic chain_hazard;
  logic bulk_hazard;
  logic pivot_fail;

  logic [2:0] chain_row;
  logic       chain_last_row;
  logic [2:0] bulk_row;
  logic       bulk_last_row;

  assign chain_row = encode(lowest(chain_rows));
  assign chain_last_row = ((chain_rows & (chain_rows - 8'd1)) == 8'd0);
  assign bulk_row = encode(lowest(bulk_rows));
  assign bulk_last_row = ((bulk_rows & (bulk_rows - 8'd1)) == 8'd0);

  // pivot test: magnitude below the limit, or in the refit a signed compare in which -0 equals +0
  logic pivot_nan;
  logic magnitude_below;
  logic magnitude_above;
  logic both_zero;
  logic signed_below;

  assign pivot_nan = (best_value[30:23] == 8'hFF) && (best_value[22:0] != 23'd0);
  assign magnitude_below = (best_value[30:0] < cfg_pivot_min[30:0]);
  assign magnitude_above = (best_value[30:0] > cfg_pivot_min[30:0]);
  assign both_zero = (best_value[30:0] == 31'd0) && (cfg_pivot_min[30:0] == 31'd0);

  always_comb begin
    case ({best_value[31], cfg_pivot_min[31]})
      2'b00: signed_below = magnitude_below;
      2'b11: signed_below = magnitude_above;
      2'b10: signed_below = ~both_zero;
      default: signed_below = 1'b0;
    endcase
  end

  assign pivot_fail = pivot_nan | (refit ? signed_below : magnitude_below);

  // ordering rules between the streams
  logic factor_allowed;
  logic critical_allowed;
  logic back_allowed;

  // step 0 waits only for the loads it reads; in the minimal solve the even rows' copies of x and y are
  // not tracked, so four more loads must have issued after the last y
  assign factor_allowed = refit ? ((bulk_steps_done >= 4'(chain_step) + 4'd1)
                                  | ((chain_step == 3'd0) & (bulk_load >= 6'd5)))
                                : (bulk_steps_done >= 4'(chain_step));
  assign critical_allowed = (bulk_steps_done >= 4'(chain_step) + 4'd1)
                          | ((chain_step == 3'd0) & (bulk_load >= (refit ? 6'd7 : 6'd12)))
                          | ((chain_step != 3'd0) & (bulk_steps_done == 4'(chain_step)) & (bulk_state == BULK_RUN)
                             & (bulk_column > 4'(chain_step) + 4'd1));
  assign back_allowed = (bulk_steps_done == 4'd8);

  always_comb begin
    chain_op = nop();
    chain_request = 1'b0;
    case (chain_state)
      CHAIN_PIVOT: begin
        // issued while the last candidate is in stage 5; the pivot is tested in the next two cycles
        chain_request = pivot_ready | pivot_arrives;
        chain_op.a_sel = A_PIVOT;
        chain_op.a_neg = 1'b1;
        chain_op.b_sel = B_SEED;
        chain_op.c_sel = C_ONE;
        chain_op.dest = W_ERROR;
      end
      CHAIN_N2, CHAIN_N4: begin
        chain_request = (chain_state == CHAIN_N4) | ~pivot_failed;
        chain_op.a_sel = A_RECIP;
        chain_op.b_sel = B_ERROR;
        chain_op.c_sel = C_RECIP;
        chain_op.dest = W_RECIP;
        // the reciprocal is kept for back substitution in the pivot's own matrix entry (minimal solve),
        // since the factor bank entry may still be read by the bulk stream two steps behind
        if (chain_state == CHAIN_N4) begin
          chain_op.dest_copy = refit ? factor_cell(chain_step[0], pivot_row) : entry_at(pivot_row, 4'(chain_step));
        end
      end
      CHAIN_N3: begin
        chain_request = 1'b1;
        chain_op.a_sel = A_PIVOT;
        chain_op.a_neg = 1'b1;
        chain_op.b_sel = B_RECIP;
        chain_op.c_sel = C_ONE;
        chain_op.dest = W_ERROR;
      end
      CHAIN_FACTOR: begin
        chain_request = factor_allowed;
        chain_op.a_sel = A_PORT;
        chain_op.first = refit ? entry_at(chain_step, 4'(chain_row)) : entry_at(chain_row, 4'(chain_step));
        chain_op.b_sel = B_RECIP;
        chain_op.c_sel = C_NZERO;
        chain_op.dest = factor_cell(chain_step[0], chain_row);
        chain_op.dest_copy = refit ? entry_at(chain_row, 4'(chain_step)) : W_NONE;
      end
      CHAIN_CRITICAL: begin
        chain_request = critical_allowed;
        chain_op.a_sel = A_FACTOR;
        chain_op.a_neg = 1'b1;
        chain_op.factor = {chain_step[0], chain_row};
        chain_op.b_sel = B_PORT;
        chain_op.first = entry_at(pivot_row, 4'(chain_step) + 4'd1);
        chain_op.c_sel = C_PORT;
        chain_op.second = entry_at(chain_row, 4'(chain_step) + 4'd1);
        chain_op.dest = entry_at(chain_row, 4'(chain_step) + 4'd1);
        chain_op.cand = 1'b1;
        chain_op.cand_last = chain_last_row;
        chain_op.cand_index = refit ? chain_step + 3'd1 : row_place[chain_row];
        chain_op.cand_row = chain_row;
      end
      CHAIN_DIAGONAL: begin
        chain_request = back_allowed;
        chain_op.a_sel = A_PORT;
        chain_op.first = entry_at(chain_i, 4'd8);
        chain_op.b_sel = (chain_i == 3'd7) ? B_RECIP : B_FACTOR;
        chain_op.factor = {chain_i[0], chain_i};
        chain_op.c_sel = C_NZERO;
        chain_op.dest = (chain_i == 3'd7) ? factor_cell(1'b1, 3'd7) : entry_at(chain_i, 4'd8);
        chain_op.coef = (chain_i == 3'd7);
        chain_op.coef_index = 3'd7;
      end
      CHAIN_BACK: begin
        chain_request = back_allowed;
        if (refit) begin
          chain_op.a_sel = A_PORT;
          chain_op.a_neg = 1'b1;
          chain_op.first = entry_at(row_j, 4'(chain_i));
          chain_op.b_sel = B_FACTOR;
          chain_op.factor = {chain_j[0], row_j};
          chain_op.c_sel = (chain_j == 4'(chain_i) + 4'd1) ? C_PORT : C_ACC;
          chain_op.second = entry_at(chain_i, 4'd8);
          chain_op.dest = (chain_j == 4'd7) ? factor_cell(chain_i[0], chain_i) : W_ACC;
          chain_op.coef = (chain_j == 4'd7);
          chain_op.coef_index = chain_i;
        end else if (chain_j == 4'd8) begin
          chain_op.a_sel = (chain_i == 3'd7) ? A_PORT : A_ACC;
          chain_op.b_sel = (chain_i == 3'd7) ? B_RECIP : B_PORT;
          chain_op.first = entry_at(row_i, (chain_i == 3'd7) ? 4'd8 : 4'(chain_i));
          chain_op.c_sel = C_NZERO;
          chain_op.dest = factor_cell(chain_i[0], row_i);
          chain_op.coef = 1'b1;
          chain_op.coef_index = chain_i;
        end else begin
          chain_op.a_sel = A_PORT;
          chain_op.a_neg = 1'b1;
          chain_op.first = entry_at(row_i, chain_j);
          chain_op.b_sel = B_FACTOR;
          chain_op.factor = {chain_j[0], row_j};
          chain_op.c_sel = (chain_j == 4'(chain_i) + 4'd1) ? C_PORT : C_ACC;
          chain_op.second = entry_at(row_i, 4'd8);
          chain_op.dest = W_ACC;
        end
      end
      default: begin
      end
    endcase
  end

  // bulk stream op
  logic [1:0] load_point;
  logic [1:0] load_kind;

  assign load_point = bulk_load[1:0];
  assign load_kind = bulk_load[3:2];

  always_comb begin
    bulk_op = nop();
    bulk_request = 1'b0;
    case (bulk_state)
      BULK_LOAD: begin
        bulk_request = 1'b1;
        if (refit) begin
          bulk_op.a_sel = A_HIGH;
          bulk_op.a_neg = load_entry[7];
          bulk_op.b_sel = B_ONE;
          bulk_op.c_sel = C_LOW;
          bulk_op.c_neg = load_entry[7];
          bulk_op.dest = entry_at(load_entry[6:4], load_entry[3:0]);
          bulk_op.cand = (bulk_load == 6'd0);
          bulk_op.cand_last = 1'b1;
        end else if (!bulk_load[4]) begin
          bulk_op.a_sel = A_ZERO;
          bulk_op.b_sel = B_ZERO;
          bulk_op.c_sel = C_LOW;
          case (load_kind)
            2'd0: begin
              bulk_op.dest = entry_at({load_point, 1'b1}, 4'd3);
              bulk_op.dest_copy = entry_at({load_point, 1'b0}, 4'd0);
              bulk_op.cand = 1'b1;
              bulk_op.cand_last = (load_point == 2'd3);
              bulk_op.cand_index = {load_point, 1'b0};
              bulk_op.cand_row = {load_point, 1'b0};
            end
            2'd1: begin
              bulk_op.dest = entry_at({load_point, 1'b1}, 4'd4);
              bulk_op.dest_copy = entry_at({load_point, 1'b0}, 4'd1);
            end
            default: begin
              bulk_op.dest = factor_cell(1'b1, {load_point, load_kind[0]});
              bulk_op.dest_copy = entry_at({load_point, load_kind[0]}, 4'd8);
            end
          endcase
        end else begin
          // -u x, -u y, -v x, -v y; x and y are read from the odd row, because the even row's
          // column 0 may already hold the first reciprocal
          bulk_op.a_sel = A_FACTOR;
          bulk_op.a_neg = 1'b1;
          bulk_op.factor = {1'b1, load_point, load_kind[1]};
          bulk_op.b_sel = B_PORT;
          bulk_op.first = entry_at({load_point, 1'b1}, 4'd3 + {3'd0, load_kind[0]});
          bulk_op.c_sel = C_NZERO;
          bulk_op.dest = entry_at({load_point, load_kind[1]}, 4'd6 + {3'd0, load_kind[0]});
        end
      end
      BULK_RUN: begin
        bulk_request = 1'b1;
        bulk_op.a_sel = A_FACTOR;
        bulk_op.a_neg = 1'b1;
        bulk_op.factor = {bulk_step[0], bulk_row};
        bulk_op.b_sel = B_PORT;
        bulk_op.first = entry_at(bulk_pivot, bulk_column);
        bulk_op.c_sel = C_PORT;
        bulk_op.second = entry_at(bulk_row, bulk_column);
        bulk_op.dest = entry_at(bulk_row, bulk_column);
      end
      default: begin
      end
    endcase
  end

  assign chain_hazard = conflict(chain_op, s1_valid, s1_op.dest)
                      | conflict(chain_op, s2_valid, s2_tag.dest)
                      | conflict(chain_op, s3_valid, s3_tag.dest);
  assign bulk_hazard = conflict(bulk_op, s1_valid, s1_op.dest)
                     | conflict(bulk_op, s2_valid, s2_tag.dest)
                     | conflict(bulk_op, s3_valid, s3_tag.dest);

  assign chain_grant = busy & ~kill & chain_request & ~chain_hazard;
  assign bulk_grant = busy & ~kill & ~chain_grant & bulk_request & ~bulk_hazard;

  // finishing
  logic        coef_ok;
  logic [15:0] coef_code;
  logic        coef_last;

  hge_f2q u_f2q (
    .value (res_value),
    .ok    (coef_ok),
    .code  (coef_code)
  );

  assign coef_last = res_valid & res_coef & (res_coef_index == 3'd0);

  always_comb begin
    finish = 1'b0;
    finish_reject = 1'b0;
    finish_pretest = 1'b0;
    if (busy) begin
      if (!refit && pretest_finished && pretest_reject) begin
        finish = 1'b1;
        finish_reject = 1'b1;
        finish_pretest = 1'b1;
      end else if (late_fail && (refit || pretest_finished)) begin
        finish = 1'b1;
        finish_reject = 1'b1;
      end else if (coef_last) begin
        finish = 1'b1;
        finish_reject = coef_fail | ~coef_ok;
      end
    end
  end

  assign kill = abort | finish | late_fail;

  // pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      s1_valid <= chain_grant | bulk_grant;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      res_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= forwarded(chain_grant ? chain_op : bulk_op, s4_valid, s4_tag.dest);
    s2_tag <= tag_of(s1_op);
    s2_c <= operand_c;
    s3_tag <= s2_tag;
    s4_tag <= s3_tag;
    s5_tag <= s4_tag;
    res_coef <= s5_tag.coef;
    res_coef_index <= s5_tag.coef_index;
    res_value <= fma_result;
  end

  // scalar registers
  always_ff @(posedge clk) begin
    if (chain_state == CHAIN_SETUP) begin
      recip_q <= seed;
    end else if (s5_valid && s5_tag.dest == W_RECIP) begin
      recip_q <= fma_result;
    end
    if (s5_valid && s5_tag.dest == W_ERROR) begin
      error_q <= fma_result;
    end
    if (s5_valid && s5_tag.dest == W_ACC) begin
      acc_q <= fma_result;
    end
    if (bulk_grant && bulk_state == BULK_LOAD) begin
      high_q <= high_value;
      low_q <= low_value;
    end
    if (!busy || (bulk_grant && bulk_state == BULK_LOAD)) begin
      load_high_negative <= load_next_sum[47];
      load_high <= load_next_high;
      load_low_negative <= ~load_next_refit & load_next_code[15];
      load_low <= load_next_low;
      load_scale <= load_next_refit ? sum_scale(load_next_entry[12:8]) : 5'd15;
      load_entry <= load_next_entry[7:0];
    end
  end

  hge_recip_seed u_seed (
    .value (best_value),
    .seed  (seed)
  );

  // pivot search over the candidates as they are written
  logic candidate_wins;

  assign candidate_wins = ~best_valid
                        | (fma_result[30:0] > best_value[30:0])
                        | ((fma_result[30:0] == best_value[30:0]) & (s5_tag.cand_index < best_index));
  assign pivot_arrives = s5_valid & s5_tag.cand & s5_tag.cand_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      best_valid <= 1'b0;
      pivot_ready <= 1'b0;
    end else if (chain_state == CHAIN_SETUP) begin
      best_valid <= 1'b0;
      pivot_ready <= 1'b0;
    end else if (s5_valid && s5_tag.cand) begin
      if (candidate_wins) begin
        best_valid <= 1'b1;
      end
      if (s5_tag.cand_last) begin
        pivot_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid && s5_tag.cand && candidate_wins) begin
      best_value <= fma_result;
      best_index <= s5_tag.cand_index;
      best_row <= s5_tag.cand_row;
    end
  end

  // chain stream
  always_ff @(posedge clk) begin
    if (!rst_n || abort || finish) begin
      chain_state <= CHAIN_IDLE;
      late_fail <= 1'b0;
      pivot_failed <= 1'b0;
    end else if (start) begin
      chain_state <= CHAIN_PIVOT;
      chain_step <= 3'd0;
      chain_steps_done <= 4'd0;
      done_rows <= 8'd0;
      late_fail <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        row_order[i] <= 3'(i);
        row_place[i] <= 3'(i);
      end
    end else begin
      case (chain_state)
        CHAIN_PIVOT: begin
          if (chain_grant) begin
            chain_state <= CHAIN_SETUP;
          end
        end
        CHAIN_SETUP: begin
          pivot_failed <= pivot_fail;
          chain_state <= CHAIN_N2;
          begin
            pivot_row <= best_row;
            done_rows <= done_rows | (8'd1 << best_row);
            row_order[chain_step] <= best_row;
            row_order[best_index] <= row_order[chain_step];
            row_place[best_row] <= chain_step;
            row_place[row_order[chain_step]] <= best_index;
          end
        end
        CHAIN_N2: begin
          if (pivot_failed) begin
            chain_state <= CHAIN_HALT;
            late_fail <= 1'b1;
          end else if (chain_grant) begin
            chain_state <= CHAIN_N3;
          end
        end
        CHAIN_N3: begin
          if (chain_grant) begin
            chain_state <= CHAIN_N4;
          end
        end
        CHAIN_N4: begin
          if (chain_grant) begin
            if (chain_step == 3'd7) begin
              chain_state <= refit ? CHAIN_DIAGONAL : CHAIN_BACK;
              chain_i <= refit ? 3'd0 : 3'd7;
              chain_j <= 4'd8;
              row_i <= row_order[7];
            end else begin
              chain_state <= CHAIN_FACTOR;
              chain_rows <= ~done_rows;
            end
          end
        end
        CHAIN_FACTOR: begin
          if (chain_grant) begin
            if (chain_last_row) begin
              chain_state <= CHAIN_CRITICAL;
              chain_rows <= refit ? (8'd2 << chain_step) : ~done_rows;
            end else begin
              chain_rows <= chain_rows & ~lowest(chain_rows);
            end
          end
        end
        CHAIN_CRITICAL: begin
          if (chain_grant) begin
            if (chain_last_row) begin
              chain_state <= CHAIN_PIVOT;
              chain_step <= chain_step + 3'd1;
              chain_steps_done <= chain_steps_done + 4'd1;
            end else begin
              chain_rows <= chain_rows & ~lowest(chain_rows);
            end
          end
        end
        CHAIN_DIAGONAL: begin
          if (chain_grant) begin
            if (chain_i == 3'd7) begin
              chain_state <= CHAIN_BACK;
              chain_i <= 3'd6;
              chain_j <= 4'd7;
              row_i <= 3'd6;
              row_j <= 3'd7;
            end else begin
              chain_i <= chain_i + 3'd1;
            end
          end
        end
        CHAIN_BACK: begin
          if (chain_grant) begin
            if (chain_j == (refit ? 4'd7 : 4'd8)) begin
              if (chain_i == 3'd0) begin
                chain_state <= CHAIN_FINISH;
              end else begin
                chain_i <= chain_i - 3'd1;
                chain_j <= 4'(chain_i);
                row_i <= row_order[chain_i - 3'd1];
                row_j <= row_i;
              end
            end else begin
              chain_j <= chain_j + 4'd1;
              row_j <= row_order[chain_j[2:0] + 3'd1];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // bulk stream
  logic [7:0] rows_pivoted;

  always_comb begin
    rows_pivoted = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (3'(i) <= bulk_step) begin
        rows_pivoted = rows_pivoted | (8'd1 << row_order[i]);
      end
    end
  end

  function automatic logic [7:0] rows_upto(input logic [3:0] column);
    return (column >= 4'd7) ? 8'hFF : ((8'd2 << column[2:0]) - 8'd1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || abort || finish || kill) begin
      bulk_state <= BULK_IDLE;
      bulk_load <= 6'd63;
    end else if (start) begin
      bulk_state <= BULK_LOAD;
      bulk_load <= 6'd0;
      bulk_steps_done <= 4'd0;
      bulk_step <= 3'd0;
    end else begin
      case (bulk_state)
        BULK_LOAD: begin
          if (bulk_grant) begin
            bulk_load <= bulk_load + 6'd1;
            if (bulk_load == 6'((refit ? REFIT_LOADS : MINIMAL_LOADS) - 1)) begin
              bulk_state <= BULK_WAIT;
              bulk_steps_done <= 4'd1;
            end
          end
        end
        BULK_WAIT: begin
          if (bulk_step == 3'd7) begin
            bulk_state <= BULK_DONE;
          end else if (chain_steps_done > 4'(bulk_step)) begin
            bulk_state <= BULK_RUN;
            bulk_pivot <= row_order[bulk_step];
            bulk_active <= ~rows_pivoted;
            bulk_column <= 4'(bulk_step) + 4'd2;
            bulk_rows <= ~rows_pivoted & (refit ? rows_upto(4'(bulk_step) + 4'd2) : 8'hFF);
          end
        end
        BULK_RUN: begin
          if (bulk_grant) begin
            if (bulk_last_row) begin
              if (bulk_column == 4'd8) begin
                bulk_state <= BULK_WAIT;
                bulk_step <= bulk_step + 3'd1;
                bulk_steps_done <= bulk_steps_done + 4'd1;
              end else begin
                bulk_column <= bulk_column + 4'd1;
                bulk_rows <= bulk_active & (refit ? rows_upto(bulk_column + 4'd1) : 8'hFF);
              end
            end else begin
              bulk_rows <= bulk_rows & ~lowest(bulk_rows);
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // run state and results
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
      refit <= 1'b0;
      ones_pending <= 1'b0;
      coef_fail <= 1'b0;
      slots_free_q <= 1'b1;
      done <= 1'b0;
      done_refit <= 1'b0;
      done_reject <= 1'b0;
      done_pretest <= 1'b0;
    end else begin
      ones_pending <= attempt_start & ~busy;
      done <= finish;
      if (finish) begin
        done_refit <= refit;
        done_reject <= finish_reject;
        done_pretest <= finish_pretest;
      end
      if (start) begin
        busy <= 1'b1;
        refit <= refit_start & ~attempt_start;
        coef_fail <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (attempt_start && !busy) begin
        slots_free_q <= 1'b0;
      end else if (finish || (!pretest_reading && (bulk_state != BULK_LOAD || bulk_load >= 6'd16))) begin
        slots_free_q <= 1'b1;
      end
      if (res_valid && res_coef && !coef_ok) begin
        coef_fail <= 1'b1;
      end
    end
  end

  assign slots_free = slots_free_q;

  // hypothesis codes
  logic [15:0] coef [8];

  always_ff @(posedge clk) begin
    if (res_valid && res_coef) begin
      coef[res_coef_index] <= coef_code;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_coef
    assign done_coef[16 * i +: 16] = coef[i];
  end

endmodule
