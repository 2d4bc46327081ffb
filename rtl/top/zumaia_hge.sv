module zumaia_hge #(
  parameter int LANES = 3,
  parameter int SCAN_CHAINS = 40
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic [63:0]            match_tdata,
  input  logic                   match_tvalid,
  input  logic                   match_tlast,
  output logic                   match_tready,

  output logic [31:0]            result_tdata,
  output logic                   result_tvalid,
  output logic                   result_tlast,
  input  logic                   result_tready,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic        core_rst_sync_n;
  logic        core_port_rst_n;
  logic        reg_rst_sync_n;
  logic        core_rst_in_reg_n;
  logic        reg_rst_in_core_n;

  logic        request_toggle;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        complete_toggle;
  logic [31:0] complete_rdata;

  logic        req_valid;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  // reset synchronizers
  hge_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync_n)
  );

  // a copy with few loads forces the stream outputs low as soon as the reset asserts
  hge_reset_sync u_core_port_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_port_rst_n)
  );

  hge_reset_sync u_reg_reset_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .rst_n  (reg_rst_sync_n)
  );

  // each reset copied into the other domain
  hge_reset_sync u_core_reset_to_reg (
    .clk    (reg_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_in_reg_n)
  );

  hge_reset_sync u_reg_reset_to_core (
    .clk    (core_clk),
    .arst_n (reg_rst_n),
    .rst_n  (reg_rst_in_core_n)
  );

  // register port crossing
  hge_regport u_regport (
    .clk             (reg_clk),
    .rst_n           (reg_rst_sync_n),
    .core_rst_n      (core_rst_in_reg_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_toggle  (request_toggle),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .complete_toggle (complete_toggle),
    .complete_rdata  (complete_rdata)
  );

  hge_regport_core u_regport_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .reg_rst_n       (reg_rst_in_core_n),
    .request_toggle  (request_toggle),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .complete_toggle (complete_toggle),
    .complete_rdata  (complete_rdata),
    .req_valid       (req_valid),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata)
  );

  // estimator core
  hge_core #(
    .LANES (LANES)
  ) u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .match_tdata   (match_tdata),
    .match_tvalid  (match_tvalid),
    .match_tlast   (match_tlast),
    .match_tready  (match_tready),
    .result_tdata  (result_tdata),
    .result_tvalid (result_tvalid),
    .result_tlast  (result_tlast),
    .result_tready (result_tready),
    .req_valid     (req_valid),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
