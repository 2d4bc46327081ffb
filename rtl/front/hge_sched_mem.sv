module hge_sched_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  input  logic        sp_rd_en,
  input  logic [7:0]  sp_rd_addr,
  output logic [31:0] sp_rd_data,
  output logic        sp_rd_valid
);

  logic        reg_pending;
  logic        reg_access;
  logic        sampler_access;
  logic        chip_enable;
  logic [7:0]  address;
  logic [31:0] ram_data;

  logic        sampler_read;
  logic        reg_finish;
  logic        reg_read;
  logic        sampler_clk;
  logic        rdata_clk;

  // register access waits for a cycle without a sampler read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
    end else begin
      reg_pending <= reg_req | (reg_pending & ~reg_access);
    end
  end

  assign sampler_access = sp_rd_en & rst_n;
  assign reg_access = reg_pending & ~sp_rd_en & rst_n;
  assign chip_enable = sampler_access | reg_access;
  assign address = sp_rd_en ? sp_rd_addr : reg_addr;

  fakeram7_256x32 u_ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (reg_access & reg_we),
    .wd_in   (reg_wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampler_read <= 1'b0;
      reg_finish <= 1'b0;
      reg_read <= 1'b0;
      sp_rd_valid <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      sampler_read <= sampler_access;
      reg_finish <= reg_access;
      reg_read <= reg_access & ~reg_we;
      sp_rd_valid <= sampler_read;
      reg_done <= reg_finish;
    end
  end

  hge_clock_gate u_sampler_gate (
    .clk     (clk),
    .en      (sampler_read | ~rst_n),
    .test_en (scan_en),
    .gclk    (sampler_clk)
  );

  always_ff @(posedge sampler_clk) begin
    sp_rd_data <= ram_data;
  end

  hge_clock_gate u_reg_gate (
    .clk     (clk),
    .en      (reg_read | ~rst_n),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= ram_data;
  end

endmodule
