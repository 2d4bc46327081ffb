module hge_match_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_row,
  input  logic [63:0] wr_data,
  input  logic        sc_rd_en,
  input  logic [7:0]  sc_rd_row,
  input  logic        ga_rd_req,
  input  logic [7:0]  ga_rd_row,
  output logic        ga_rd_grant,
  output logic [63:0] rd_data,
  output logic        rd_valid_sc,
  output logic        rd_valid_ga
);

  logic        gather_pending;
  logic [7:0]  gather_row;

  logic        write_access;
  logic        score_access;
  logic        chip_enable;
  logic [7:0]  address;
  logic [63:0] ram_data;

  logic        score_read;
  logic        gather_read;
  logic        data_clk;

  // gather request register
  // The gather's request crosses from the hub, so it is registered here and
  // waits for a cycle in which neither the ingest nor the scoring uses the bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_pending <= 1'b0;
    end else begin
      gather_pending <= ga_rd_req | (gather_pending & ~ga_rd_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (ga_rd_req) begin
      gather_row <= ga_rd_row;
    end
  end

  // port arbitration
  assign write_access = wr_en & rst_n;
  assign score_access = sc_rd_en & ~wr_en & rst_n;
  assign ga_rd_grant = gather_pending & ~wr_en & ~sc_rd_en & rst_n;
  assign chip_enable = write_access | score_access | ga_rd_grant;

  always_comb begin
    if (wr_en) begin
      address = wr_row;
    end else if (sc_rd_en) begin
      address = sc_rd_row;
    end else begin
      address = gather_row;
    end
  end

  fakeram_256x64 u_ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (write_access),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_read <= 1'b0;
      gather_read <= 1'b0;
      rd_valid_sc <= 1'b0;
      rd_valid_ga <= 1'b0;
    end else begin
      score_read <= score_access;
      gather_read <= ga_rd_grant;
      rd_valid_sc <= score_read;
      rd_valid_ga <= gather_read;
    end
  end

  hge_clock_gate u_data_gate (
    .clk     (clk),
    .en      (score_read | gather_read | ~rst_n),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= ram_data;
  end

endmodule
