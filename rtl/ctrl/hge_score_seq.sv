module hge_score_seq #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      frame_n,
  input  logic             pass_start,
  input  logic             pass_refit,
  input  logic             terminate,
  output logic             ready,
  output logic             active,
  output logic             pass_end,
  output logic             pass_end_term,
  output logic             sums_clear,
  output logic [7:0]       rd_en,
  output logic [63:0]      rd_row,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_first,
  output logic [LANES-1:0] lane_last,
  output logic             lane_tag,
  output logic             lane_refit,
  output logic [2:0]       lane_base
);

  localparam int EVEN_LANES = (LANES + 1) / 2;

  // a new pass waits this many cycles after the previous start, so the
  // hypothesis fan-out register still holds the previous pass when its
  // lanes take their first match
  localparam int MIN_GAP = 6;

  logic        active_q;
  logic        refit_q;
  logic [1:0]  phase_q;
  logic [11:0] base_q;
  logic        tag_q;
  logic        term_q;
  logic        close_q;
  logic [2:0]  gap_q;
  logic        last_group_q;

  logic              term_now;
  logic              top_cycle;
  logic              final_phase;
  logic              natural_last;
  logic              mark_term;
  logic              end_now;
  logic              gap_ok;
  logic [12:0]       next_end;
  logic [LANES-1:0]  issue;
  logic [LANES-1:0]  last;
  logic [7:0]        bank_en;
  logic [63:0]       bank_row;

  // group position
  assign term_now     = term_q | terminate;
  assign top_cycle    = refit_q ? (phase_q == 2'd0) : (phase_q == 2'd1);
  assign final_phase  = refit_q ? (phase_q == 2'd3) : (phase_q == 2'd1);
  assign natural_last = last_group_q;
  assign next_end     = {1'b0, base_q} + 13'(2 * LANES);
  assign mark_term    = active_q & term_now & top_cycle & ~natural_last;
  assign end_now      = active_q & final_phase & (natural_last | close_q | mark_term);
  assign gap_ok       = gap_q >= 3'(MIN_GAP - 1);

  assign ready         = (~active_q | end_now) & gap_ok;
  assign active        = active_q;
  assign pass_end      = end_now;
  assign pass_end_term = end_now & ~natural_last;

  // lanes issued this cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic in_cycle;
      logic [12:0] index;
      index = {1'b0, base_q} + 13'(l);
      if (refit_q) begin
        in_cycle = phase_q == 2'd0;
      end else if (l < EVEN_LANES) begin
        in_cycle = phase_q == 2'd0;
      end else begin
        in_cycle = phase_q == 2'd1;
      end
      issue[l] = active_q & in_cycle & (index < {1'b0, frame_n});
      last[l]  = issue[l] & ((index == {1'b0, frame_n} - 13'd1) | (mark_term & (l == LANES - 1)));
    end
  end

  // bank requests, match index mod 8 selects the bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0]  offset;
      logic [11:0] index;
      offset = 3'(b) - base_q[2:0];
      index  = base_q + 12'(offset);
      bank_en[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (offset == 3'(l)) begin
          bank_en[b] = issue[l];
        end
      end
      bank_row[8*b +: 8] = index[10:3];
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      refit_q      <= 1'b0;
      phase_q      <= 2'd0;
      base_q       <= 12'd0;
      tag_q        <= 1'b0;
      last_group_q <= 1'b0;
      term_q       <= 1'b0;
      close_q      <= 1'b0;
      gap_q        <= 3'(MIN_GAP - 1);
    end else begin
      if (pass_start && ready) begin
        active_q     <= 1'b1;
        refit_q      <= pass_refit;
        phase_q      <= 2'd0;
        base_q       <= 12'd0;
        tag_q        <= ~tag_q;
        last_group_q <= 12'(LANES) >= frame_n;
        term_q       <= 1'b0;
        close_q      <= 1'b0;
        gap_q        <= 3'd0;
      end else begin
        if (!gap_ok) begin
          gap_q <= gap_q + 3'd1;
        end
        if (end_now) begin
          active_q <= 1'b0;
          term_q   <= 1'b0;
          close_q  <= 1'b0;
        end else if (active_q) begin
          if (terminate) begin
            term_q <= 1'b1;
          end
          if (mark_term) begin
            close_q <= 1'b1;
          end
          if (final_phase) begin
            phase_q      <= 2'd0;
            base_q       <= base_q + 12'(LANES);
            last_group_q <= next_end >= {1'b0, frame_n};
          end else begin
            phase_q <= phase_q + 2'd1;
          end
        end
      end
    end
  end

  // registered issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en      <= 8'd0;
      lane_valid <= '0;
      lane_first <= '0;
      lane_last  <= '0;
      lane_tag   <= 1'b0;
      lane_refit <= 1'b0;
      sums_clear <= 1'b0;
    end else begin
      rd_en      <= bank_en;
      lane_valid <= issue;
      lane_first <= issue & {LANES{base_q == 12'd0}};
      lane_last  <= last;
      lane_tag   <= tag_q;
      lane_refit <= refit_q;
      sums_clear <= pass_start & ready & pass_refit;
    end
  end

  always_ff @(posedge clk) begin
    rd_row    <= bank_row;
    lane_base <= base_q[2:0];
  end

endmodule
