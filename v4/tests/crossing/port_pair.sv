module port_pair (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_rst_sync_n,
  output logic        req_valid,
  output logic        req_we,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  logic        reg_rst_sync_n;
  logic        core_rst_in_reg_n;
  logic        reg_rst_in_core_n;
  logic        request_toggle;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        complete_toggle;
  logic [31:0] complete_rdata;

  // reset synchronizers, hooked up as in the block's top
  hge_reset_sync u_core_reset_sync (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_sync_n));
  hge_reset_sync u_reg_reset_sync (.clk(reg_clk), .arst_n(reg_rst_n), .rst_n(reg_rst_sync_n));
  hge_reset_sync u_core_reset_to_reg (.clk(reg_clk), .arst_n(core_rst_n), .rst_n(core_rst_in_reg_n));
  hge_reset_sync u_reg_reset_to_core (.clk(core_clk), .arst_n(reg_rst_n), .rst_n(reg_rst_in_core_n));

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

endmodule
