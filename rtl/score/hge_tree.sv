module hge_tree #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_inlier,
  input  logic [LANES-1:0]       lane_last,
  input  logic [LANES-1:0]       lane_tag,
  input  logic [LANES-1:0]       lane_refit,
  input  logic [LANES-1:0]       lane_prod_valid,
  input  logic [2*LANES-1:0]     lane_prod_phase,
  input  logic [LANES*6*36-1:0]  lane_prod,
  input  logic                   sums_clear,
  output logic                   count_valid,
  output logic [11:0]            count,
  output logic                   count_refit,
  output logic                   count_tag,
  output logic [23*48-1:0]       sums,
  output logic                   sums_valid
);

  localparam int NORTH = LANES / 2;
  localparam int ARM_W = 38;
  localparam int HUB_W = 39;

  // lane flags, registered on their way to the hub
  logic [LANES-1:0] seen_valid;
  logic [LANES-1:0] seen_inlier;
  logic [LANES-1:0] seen_last;
  logic [LANES-1:0] seen_tag;
  logic [LANES-1:0] seen_refit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_inlier <= lane_inlier;
    seen_last   <= lane_last;
    seen_tag    <= lane_tag;
    seen_refit  <= lane_refit;
  end

  // inlier counts, one tally per tag value
  logic [2:0]  inliers_even;
  logic [2:0]  inliers_odd;
  logic        ended_even;
  logic        ended_odd;
  logic        ended_refit;
  logic [11:0] tally_even;
  logic [11:0] tally_odd;
  logic [11:0] total_even;
  logic [11:0] total_odd;

  always_comb begin
    inliers_even = '0;
    inliers_odd  = '0;
    for (int l = 0; l < LANES; l++) begin
      inliers_even = inliers_even + {2'd0, seen_valid[l] & seen_inlier[l] & ~seen_tag[l]};
      inliers_odd  = inliers_odd + {2'd0, seen_valid[l] & seen_inlier[l] & seen_tag[l]};
    end
  end

  assign ended_even  = |(seen_valid & seen_last & ~seen_tag);
  assign ended_odd   = |(seen_valid & seen_last & seen_tag);
  assign ended_refit = |(seen_valid & seen_last & seen_refit);
  assign total_even  = tally_even + 12'(inliers_even);
  assign total_odd   = tally_odd + 12'(inliers_odd);

  // sums_clear also drops the tallies of a pass that was abandoned before its last match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tally_even  <= '0;
      tally_odd   <= '0;
      count_valid <= 1'b0;
      count       <= '0;
      count_tag   <= 1'b0;
      count_refit <= 1'b0;
    end else begin
      tally_even  <= (ended_even | sums_clear) ? 12'd0 : total_even;
      tally_odd   <= (ended_odd | sums_clear) ? 12'd0 : total_odd;
      count_valid <= ended_even | ended_odd;
      if (ended_even | ended_odd) begin
        count       <= ended_even ? total_even : total_odd;
        count_tag   <= ~ended_even;
        count_refit <= ended_refit;
      end
    end
  end

  // product end marker
  // The last match's phase 3 is the first phase 3 to leave the lanes after its out_last is seen here,
  // because refit matches enter a lane at least four cycles apart.
  logic ending;
  logic phase_3_seen;
  logic [LANES-1:0] lane_phase_3;

  for (genvar l = 0; l < LANES; l++) begin : g_phase
    assign lane_phase_3[l] = lane_prod_valid[l] & (lane_prod_phase[2*l +: 2] == 2'd3);
  end

  assign phase_3_seen = |lane_phase_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else if (ended_refit) begin
      ending <= 1'b1;
    end else if (phase_3_seen) begin
      ending <= 1'b0;
    end
  end

  // arm sums
  // Lanes hold prod at zero while prod_valid is low, so the arms add without masking. Every stage also
  // loads the cycle after its last valid cycle, which brings it back to zero.
  logic [LANES-1:0]  phase_low_bits;
  logic [LANES-1:0]  phase_high_bits;
  logic              north_in_valid;
  logic              east_in_valid;
  logic [1:0]        north_in_phase;
  logic [1:0]        east_in_phase;
  logic [ARM_W-1:0]  north_in [6];
  logic [ARM_W-1:0]  east_in [6];

  for (genvar l = 0; l < LANES; l++) begin : g_phase_bits
    assign phase_low_bits[l]  = lane_prod_valid[l] & lane_prod_phase[2*l];
    assign phase_high_bits[l] = lane_prod_valid[l] & lane_prod_phase[2*l+1];
  end

  assign north_in_valid = |lane_prod_valid[NORTH-1:0];
  assign east_in_valid  = |lane_prod_valid[LANES-1:NORTH];
  assign north_in_phase = {|phase_high_bits[NORTH-1:0], |phase_low_bits[NORTH-1:0]};
  assign east_in_phase  = {|phase_high_bits[LANES-1:NORTH], |phase_low_bits[LANES-1:NORTH]};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      north_in[k] = '0;
      east_in[k]  = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l < NORTH) begin
          north_in[k] = north_in[k] + ARM_W'($signed(lane_prod[(6*l+k)*36 +: 36]));
        end else begin
          east_in[k] = east_in[k] + ARM_W'($signed(lane_prod[(6*l+k)*36 +: 36]));
        end
      end
    end
  end

  logic             north_valid;
  logic             east_valid;
  logic [1:0]       north_phase;
  logic [1:0]       east_phase;
  logic             arm_last;
  logic [ARM_W-1:0] north_sum [6];
  logic [ARM_W-1:0] east_sum [6];
  logic             clk_north;
  logic             clk_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      east_valid  <= 1'b0;
      north_phase <= 2'd0;
      east_phase  <= 2'd0;
      arm_last    <= 1'b0;
    end else begin
      north_valid <= north_in_valid;
      east_valid  <= east_in_valid;
      north_phase <= north_in_phase;
      east_phase  <= east_in_phase;
      arm_last    <= ending & phase_3_seen;
    end
  end

  hge_clock_gate u_gate_north (
    .clk     (clk),
    .en      (north_in_valid | north_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_north)
  );

  hge_clock_gate u_gate_east (
    .clk     (clk),
    .en      (east_in_valid | east_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_east)
  );

  always_ff @(posedge clk_north) begin
    north_sum <= north_in;
  end

  always_ff @(posedge clk_east) begin
    east_sum <= east_in;
  end

  // transport to the hub
  logic             north_far_valid;
  logic             east_far_valid;
  logic [1:0]       north_far_phase;
  logic [1:0]       east_far_phase;
  logic             far_last;
  logic [ARM_W-1:0] north_far [6];
  logic [ARM_W-1:0] east_far [6];
  logic             clk_north_far;
  logic             clk_east_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_far_valid <= 1'b0;
      east_far_valid  <= 1'b0;
      north_far_phase <= 2'd0;
      east_far_phase  <= 2'd0;
      far_last        <= 1'b0;
    end else begin
      north_far_valid <= north_valid;
      east_far_valid  <= east_valid;
      north_far_phase <= north_phase;
      east_far_phase  <= east_phase;
      far_last        <= arm_last;
    end
  end

  hge_clock_gate u_gate_north_far (
    .clk     (clk),
    .en      (north_valid | north_far_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_north_far)
  );

  hge_clock_gate u_gate_east_far (
    .clk     (clk),
    .en      (east_valid | east_far_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_east_far)
  );

  always_ff @(posedge clk_north_far) begin
    north_far <= north_sum;
  end

  always_ff @(posedge clk_east_far) begin
    east_far <= east_sum;
  end

  // hub sum
  logic             hub_in_valid;
  logic [1:0]       hub_in_phase;
  logic             hub_valid;
  logic [3:0]       hub_take;
  logic             hub_last;
  logic [HUB_W-1:0] hub_sum [6];
  logic             clk_hub;

  assign hub_in_valid = north_far_valid | east_far_valid;
  assign hub_in_phase = north_far_phase | east_far_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid <= 1'b0;
      hub_take  <= '0;
      hub_last  <= 1'b0;
    end else begin
      hub_valid <= hub_in_valid;
      for (int p = 0; p < 4; p++) begin
        hub_take[p] <= hub_in_valid & (hub_in_phase == 2'(p));
      end
      hub_last  <= far_last;
    end
  end

  hge_clock_gate u_gate_hub (
    .clk     (clk),
    .en      (hub_in_valid | hub_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_hub)
  );

  always_ff @(posedge clk_hub) begin
    for (int k = 0; k < 6; k++) begin
      hub_sum[k] <= HUB_W'($signed(north_far[k])) + HUB_W'($signed(east_far[k]));
    end
  end

  // accumulators
  // Six adders serve the 23 accumulators, one phase at a time. Each adder adds the hub sum to the
  // accumulator of the current phase, and only that accumulator is clocked.
  logic [47:0] acc [23];
  logic [47:0] acc_now [6];
  logic [47:0] acc_next [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      acc_now[k] = ({48{hub_take[0]}} & acc[k])
                 | ({48{hub_take[1]}} & acc[6+k])
                 | ({48{hub_take[2]}} & acc[12+k]);
      if (k < 5) begin
        acc_now[k] = acc_now[k] | ({48{hub_take[3]}} & acc[18+k]);
      end
      acc_next[k] = acc_now[k] + 48'($signed(hub_sum[k]));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_acc
    localparam int SLOTS = (p == 3) ? 5 : 6;
    logic clk_acc;

    hge_clock_gate u_gate_acc (
      .clk     (clk),
      .en      (hub_take[p] | sums_clear | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_acc)
    );

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic [47:0] acc_q;

      always_ff @(posedge clk_acc) begin
        if (sums_clear) begin
          acc_q <= '0;
        end else begin
          acc_q <= acc_next[k];
        end
      end

      assign acc[6*p+k]             = acc_q;
      assign sums[48*(6*p+k) +: 48] = acc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= hub_valid & hub_last;
    end
  end

endmodule
