module hge_lane_feed #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          seq_rd_en,
  input  logic [63:0]         seq_rd_row,
  input  logic [LANES-1:0]    seq_valid,
  input  logic [LANES-1:0]    seq_first,
  input  logic [LANES-1:0]    seq_last,
  input  logic                seq_tag,
  input  logic                seq_refit,
  input  logic [2:0]          seq_base,
  output logic [7:0]          sc_rd_en,
  output logic [63:0]         sc_rd_row,
  input  logic [8*64-1:0]     rd_data,
  output logic                hyp_load,
  output logic [LANES-1:0]    in_valid,
  output logic [LANES-1:0]    in_first,
  output logic [LANES-1:0]    in_last,
  output logic [LANES-1:0]    in_tag,
  output logic [LANES-1:0]    in_refit,
  output logic [LANES*64-1:0] in_match
);

  // the bank returns read data two cycles after the request at its pins
  localparam int BANK_LATENCY = 2;

  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0] first;
    logic [LANES-1:0] last;
    logic             tag;
    logic             refit;
    logic [2:0]       base;
  } side_t;

  side_t side_in;
  side_t side_q [BANK_LATENCY + 1];

  assign side_in.valid = seq_valid;
  assign side_in.first = seq_first;
  assign side_in.last  = seq_last;
  assign side_in.tag   = seq_tag;
  assign side_in.refit = seq_refit;
  assign side_in.base  = seq_base;

  // request stage at the arm, next to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_rd_en <= 8'd0;
    end else begin
      sc_rd_en <= seq_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    sc_rd_row <= seq_rd_row;
  end

  // sideband follows the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= BANK_LATENCY; s++) begin
        side_q[s] <= '0;
      end
    end else begin
      side_q[0] <= side_in;
      for (int s = 1; s <= BANK_LATENCY; s++) begin
        side_q[s] <= side_q[s-1];
      end
    end
  end

  assign hyp_load = side_q[BANK_LATENCY].valid[0] & side_q[BANK_LATENCY].first[0];

  // lane inputs
  logic tag_q;
  logic refit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_first <= '0;
      in_last  <= '0;
      tag_q    <= 1'b0;
      refit_q  <= 1'b0;
    end else begin
      in_valid <= side_q[BANK_LATENCY].valid;
      in_first <= side_q[BANK_LATENCY].first;
      in_last  <= side_q[BANK_LATENCY].last;
      tag_q    <= side_q[BANK_LATENCY].tag;
      refit_q  <= side_q[BANK_LATENCY].refit;
    end
  end

  assign in_tag   = {LANES{tag_q}};
  assign in_refit = {LANES{refit_q}};

  // lane l takes match base + l, held in bank (base + l) mod 8
  generate
    if (LANES == 4) begin : g_pairs
      // base is a multiple of 4, so each lane sees one fixed pair of banks
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        always_ff @(posedge clk) begin
          if (side_q[BANK_LATENCY].base[2]) begin
            in_match[64*l +: 64] <= rd_data[64*(l+4) +: 64];
          end else begin
            in_match[64*l +: 64] <= rd_data[64*l +: 64];
          end
        end
      end
    end else begin : g_any
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [2:0] bank;
        assign bank = side_q[BANK_LATENCY].base + 3'(l);
        always_ff @(posedge clk) begin
          in_match[64*l +: 64] <= rd_data[64*bank +: 64];
        end
      end
    end
  endgenerate

endmodule
