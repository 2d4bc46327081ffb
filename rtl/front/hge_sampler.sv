module hge_sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [11:0] frame_n,
  input  logic [31:0] cfg_seed,
  input  logic [8:0]  cfg_sched_len,
  input  logic [15:0] cfg_max_draws,
  input  logic        draw_req,
  output logic        draw_valid,
  output logic [47:0] draw_idx,
  output logic        exhausted,
  output logic [15:0] draws,
  output logic        sp_rd_en,
  output logic [7:0]  sp_rd_addr,
  input  logic [31:0] sp_rd_data,
  input  logic        sp_rd_valid
);

  typedef enum logic [2:0] {
    IDLE,
    PREP,
    WAIT,
    READY,
    DRAW
  } state_t;

  state_t      state;
  logic [2:0]  credits;
  logic [11:0] total;
  logic [8:0]  pointer;
  logic [8:0]  limit;
  logic        in_schedule;
  logic        word_valid;
  logic [1:0]  fetch_age;
  logic        word_arrives;
  logic [19:0] word_threshold;
  logic [11:0] word_n;
  logic [11:0] subset_n;
  logic [11:0] subset_floor;
  logic [11:0] n_eff;

  logic [31:0] rng_state;
  logic [31:0] rng_step;
  logic        rng_fresh;
  logic        rng_clk;
  logic [27:0] product;

  logic        candidate_valid;
  logic [11:0] candidate;
  logic [31:0] candidate_state;
  logic        candidate_clk;

  logic [1:0]  accepted;
  logic [11:0] slot0;
  logic [11:0] slot1;
  logic [11:0] slot2;
  logic        repeated;
  logic        keep;
  logic        finish;
  logic        output_clk;

  // schedule pointer
  // A read issued before a restart may still return, so only the word that
  // belongs to the current fetch is taken.
  assign word_arrives = sp_rd_valid & fetch_age[1];

  assign limit = cfg_sched_len[8] ? 9'd256 : cfg_sched_len;
  assign in_schedule = pointer < limit;
  assign subset_n = in_schedule ? word_n : total;
  assign subset_floor = (subset_n < 12'd4) ? 12'd4 : subset_n;

  assign exhausted = (draws == cfg_max_draws);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= 9'd0;
      word_valid <= 1'b0;
      sp_rd_en <= 1'b0;
      fetch_age <= 2'd0;
    end else if (start) begin
      state <= PREP;
      pointer <= 9'd0;
      word_valid <= 1'b0;
      sp_rd_en <= 1'b0;
      fetch_age <= 2'd0;
    end else begin
      sp_rd_en <= 1'b0;
      fetch_age <= {fetch_age[0], sp_rd_en};
      case (state)
        PREP: begin
          if (in_schedule && !word_valid) begin
            sp_rd_en <= 1'b1;
            state <= WAIT;
          end else if (in_schedule && {4'd0, draws} >= word_threshold) begin
            pointer <= pointer + 9'd1;
            word_valid <= 1'b0;
          end else begin
            state <= READY;
          end
        end
        WAIT: begin
          if (word_arrives) begin
            word_valid <= 1'b1;
            state <= PREP;
          end
        end
        READY: begin
          if ((credits != 3'd0 || draw_req) && !exhausted) begin
            state <= DRAW;
          end
        end
        DRAW: begin
          if (finish) begin
            state <= PREP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sp_rd_addr = pointer[7:0];

  always_ff @(posedge clk) begin
    if (state == WAIT && word_arrives) begin
      word_threshold <= sp_rd_data[31:12];
      word_n <= sp_rd_data[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      total <= frame_n;
    end
    if (state == PREP) begin
      n_eff <= (subset_floor > total) ? total : subset_floor;
    end
  end

  // draw credits and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd0;
      draws <= 16'd0;
    end else if (start) begin
      credits <= {2'd0, draw_req};
      draws <= 16'd0;
    end else begin
      if (draw_req && !finish && credits != 3'd7) begin
        credits <= credits + 3'd1;
      end else if (finish && !draw_req) begin
        credits <= credits - 3'd1;
      end
      if (finish) begin
        draws <= draws + 16'd1;
      end
    end
  end

  // xorshift generator
  // The generator runs one step ahead of the compare stage, so a finished draw
  // restarts it from the state that produced the fourth index.
  assign rng_step = (rng_state ^ (rng_state << 13)) ^ ((rng_state ^ (rng_state << 13)) >> 17);

  hge_clock_gate u_rng_gate (
    .clk     (clk),
    .en      (start | (state == DRAW) | ~rst_n),
    .test_en (scan_en),
    .gclk    (rng_clk)
  );

  always_ff @(posedge rng_clk) begin
    if (start) begin
      rng_state <= (cfg_seed == 32'd0) ? 32'd1 : cfg_seed;
    end else if (finish) begin
      rng_state <= candidate_state;
    end else begin
      rng_state <= rng_step ^ (rng_step << 5);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rng_fresh <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      rng_fresh <= (state == DRAW) & ~finish & ~start;
      candidate_valid <= rng_fresh & (state == DRAW) & ~finish & ~start;
    end
  end

  // index multiply
  assign product = rng_state[31:16] * n_eff;

  hge_clock_gate u_candidate_gate (
    .clk     (clk),
    .en      (rng_fresh | ~rst_n),
    .test_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= product[27:16];
    candidate_state <= rng_state;
  end

  // distinct index compare
  assign repeated = ((accepted >= 2'd1) && (candidate == slot0))
                  | ((accepted >= 2'd2) && (candidate == slot1))
                  | ((accepted == 2'd3) && (candidate == slot2));
  assign keep = candidate_valid & (state == DRAW) & ~repeated & ~start;
  assign finish = keep & (accepted == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 2'd0;
    end else if (start) begin
      accepted <= 2'd0;
    end else if (keep) begin
      accepted <= accepted + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (keep && accepted == 2'd0) begin
      slot0 <= candidate;
    end
    if (keep && accepted == 2'd1) begin
      slot1 <= candidate;
    end
    if (keep && accepted == 2'd2) begin
      slot2 <= candidate;
    end
  end

  // draw output
  hge_clock_gate u_output_gate (
    .clk     (clk),
    .en      (finish | ~rst_n),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    draw_idx <= {candidate, slot2, slot1, slot0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_valid <= 1'b0;
    end else begin
      draw_valid <= finish;
    end
  end

endmodule
