module hge_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         draw_valid,
  input  logic [47:0]  draw_idx,
  output logic [7:0]   ga_rd_req,
  output logic [63:0]  ga_rd_row,
  input  logic [7:0]   ga_rd_grant,
  input  logic [511:0] rd_data,
  input  logic [7:0]   rd_valid_ga,
  output logic         slot_we,
  output logic [1:0]   slot_sel,
  output logic [63:0]  slot_data,
  input  logic         slots_free,
  output logic         sample_ready,
  input  logic         attempt_start
);

  // banks 0, 1, 4 and 5 sit in the north arm, 2, 3, 6 and 7 in the east arm
  localparam logic [7:0] ARM_BANKS [2] = '{8'b0011_0011, 8'b1100_1100};

  logic        next_valid;
  logic [47:0] next_idx;
  logic        next_clk;
  logic        next_load;

  logic        sample_valid;
  logic [47:0] sample_idx;
  logic        sample_clk;
  logic        sample_load;
  logic        sample_done;
  logic [3:0]  issued;
  logic [3:0]  loaded;

  logic [11:0] index [4];
  logic [3:0]  waiting [2];
  logic [1:0]  arm_request;
  logic [1:0]  pick [2];
  logic [1:0]  outstanding;
  logic [1:0]  request_slot [2];
  logic [7:0]  request_row [2];
  logic [7:0]  bank_request;

  logic [1:0]  arm_valid;
  logic [1:0]  arm_slot [2];
  logic [63:0] arm_data [2];
  logic [1:0]  arm_capture;
  logic [63:0] arm_mux [2];
  logic [1:0]  arm_clk;
  logic        hub_arm;

  // draw queue
  // One draw may wait here while the previous sample still holds the solver's
  // slots, because the sampler has no back-pressure.
  assign sample_done = attempt_start & sample_ready;
  assign sample_load = ~sample_valid & (next_valid | draw_valid);
  assign next_load = draw_valid & ~(sample_load & ~next_valid);

  hge_clock_gate u_next_gate (
    .clk     (clk),
    .en      (next_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_idx <= draw_idx;
  end

  hge_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_idx <= next_valid ? next_idx : draw_idx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~sample_load);
      sample_valid <= sample_load | (sample_valid & ~sample_done);
    end
  end

  // bank requests, one in flight per arm
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      index[j] = sample_idx[12*j +: 12];
    end
    for (int a = 0; a < 2; a++) begin
      for (int j = 0; j < 4; j++) begin
        waiting[a][j] = ~issued[j] & (index[j][1] == a[0]);
      end
      pick[a] = 2'd0;
      for (int j = 3; j >= 0; j--) begin
        if (waiting[a][j]) begin
          pick[a] = j[1:0];
        end
      end
      arm_request[a] = sample_valid & slots_free & ~attempt_start & (|waiting[a])
                     & ~outstanding[a] & ~arm_valid[a];
    end
    bank_request = 8'd0;
    for (int a = 0; a < 2; a++) begin
      if (arm_request[a]) begin
        bank_request[index[pick[a]][2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ga_rd_req <= 8'd0;
      issued <= 4'd0;
      outstanding <= 2'd0;
    end else begin
      ga_rd_req <= bank_request;
      if (sample_load) begin
        issued <= 4'd0;
      end else begin
        for (int a = 0; a < 2; a++) begin
          if (arm_request[a]) begin
            issued[pick[a]] <= 1'b1;
          end
        end
      end
      for (int a = 0; a < 2; a++) begin
        if (arm_request[a]) begin
          outstanding[a] <= 1'b1;
        end else if (arm_capture[a]) begin
          outstanding[a] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (arm_request[a]) begin
        request_slot[a] <= pick[a];
        request_row[a] <= index[pick[a]][10:3];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ga_rd_row[8*b +: 8] = request_row[(b >> 1) & 1];
    end
  end

  // arm mux
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      arm_capture[a] = |(rd_valid_ga & ARM_BANKS[a]);
      arm_mux[a] = 64'd0;
      for (int b = 0; b < 8; b++) begin
        if (ARM_BANKS[a][b]) begin
          arm_mux[a] = arm_mux[a] | (rd_data[64*b +: 64] & {64{rd_valid_ga[b]}});
        end
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_arm
    hge_clock_gate u_arm_gate (
      .clk     (clk),
      .en      (arm_capture[a] | ~rst_n),
      .test_en (scan_en),
      .gclk    (arm_clk[a])
    );

    logic [63:0] data;
    logic [1:0]  slot;

    always_ff @(posedge arm_clk[a]) begin
      data <= arm_mux[a];
      slot <= request_slot[a];
    end

    assign arm_data[a] = data;
    assign arm_slot[a] = slot;
  end

  // hub mux into the solver's slot register
  assign hub_arm = ~arm_valid[0];
  assign slot_we = slots_free & (|arm_valid);
  assign slot_sel = arm_slot[hub_arm];
  assign slot_data = arm_data[hub_arm];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid <= 2'd0;
      loaded <= 4'd0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (arm_capture[a]) begin
          arm_valid[a] <= 1'b1;
        end else if (slot_we && hub_arm == a[0]) begin
          arm_valid[a] <= 1'b0;
        end
      end
      if (sample_load) begin
        loaded <= 4'd0;
      end else if (slot_we) begin
        loaded[slot_sel] <= 1'b1;
      end
    end
  end

  assign sample_ready = sample_valid & (&loaded);

endmodule
