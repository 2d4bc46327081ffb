module hge_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic [63:0] match_tdata,
  input  logic        match_tvalid,
  input  logic        match_tlast,
  output logic        match_tready,
  input  logic        load_enable,
  output logic [7:0]  bank_we,
  output logic [7:0]  bank_row,
  output logic [63:0] bank_wdata,
  output logic        frame_start,
  output logic        frame_end,
  output logic [11:0] frame_n,
  output logic        overrun,
  output logic        loading
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DISCARD,
    HOLD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic        hold_wait;
  logic [10:0] count;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_clk;

  logic        write_beat;
  logic        frame_done;
  logic        tail_start;
  logic        last_slot;

  logic        write_clk;
  logic        loading_next;

  // boundary register
  // The ready flop doubles as the skid control: a beat taken in the cycle after
  // ready falls stays in the boundary register until the next frame opens.
  hge_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (ready | ~rst_n),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= match_tdata;
    beat_last <= match_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (ready) begin
      beat_valid <= match_tvalid;
    end
  end

  assign match_tready = ready & port_rst_n;

  // frame state
  assign last_slot = (count == 11'd2047);
  assign write_beat = (state == LOAD) & beat_valid;
  assign frame_done = write_beat & (beat_last | last_slot);
  assign tail_start = write_beat & last_slot & ~beat_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_enable) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (tail_start) begin
          state_next = DISCARD;
        end else if (frame_done) begin
          state_next = HOLD;
        end else if (count == 11'd0 && !beat_valid && !load_enable) begin
          state_next = IDLE;
        end
      end
      DISCARD: begin
        if (beat_valid && beat_last) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (hold_wait) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Hold leaves load_enable unread for two cycles after frame_end, so the
  // control has time to drop it for the estimation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      hold_wait <= 1'b0;
      count <= 11'd0;
    end else begin
      state <= state_next;
      ready <= (state_next == LOAD) | (state_next == DISCARD);
      hold_wait <= (state == HOLD) & ~hold_wait;
      if (frame_done) begin
        count <= 11'd0;
      end else if (write_beat) begin
        count <= count + 11'd1;
      end
    end
  end

  // bank write
  hge_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_beat | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_wdata <= beat_data;
    bank_row <= count[10:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we <= 8'd0;
    end else if (write_beat) begin
      bank_we <= 8'd1 << count[2:0];
    end else begin
      bank_we <= 8'd0;
    end
  end

  // frame events
  assign loading_next = (state_next == LOAD) & ((count != 11'd0) | write_beat) & ~frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      overrun <= 1'b0;
      loading <= 1'b0;
      frame_n <= 12'd0;
    end else begin
      frame_start <= write_beat & (count == 11'd0);
      frame_end <= frame_done;
      overrun <= tail_start;
      loading <= loading_next;
      if (frame_done) begin
        frame_n <= {1'b0, count} + 12'd1;
      end
    end
  end

endmodule
