`timescale 1ns / 1ps

module xcheck_tb;

  localparam real RESET_NS = 20.0;
  localparam real IDLE_NS = 200.0;
  localparam real ACCESS_LIMIT_NS = 400.0;
  localparam int RAMS = 9;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  real reg_phase = 0.3;

  always #0.5 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("reg_phase=%f", reg_phase));
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // pins, with data inputs unknown so that no control output can depend on them while idle
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        match_tvalid = 1'b0;
  logic        match_tlast = 1'bx;
  logic [63:0] match_tdata = 'x;
  logic        match_tready;
  logic [31:0] result_tdata;
  logic        result_tvalid;
  logic        result_tlast;
  logic        result_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [9:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  zumaia_hge dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .match_tdata   (match_tdata),
    .match_tvalid  (match_tvalid),
    .match_tlast   (match_tlast),
    .match_tready  (match_tready),
    .result_tdata  (result_tdata),
    .result_tvalid (result_tvalid),
    .result_tlast  (result_tlast),
    .result_tready (result_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // SRAM pins
  logic [RAMS-1:0] ram_enable;
  logic [RAMS-1:0] ram_write;
  logic [7:0]      ram_address [RAMS];

  assign ram_enable[0] = dut.u_core.g_bank[0].u_bank.u_ram.ce_in;
  assign ram_enable[1] = dut.u_core.g_bank[1].u_bank.u_ram.ce_in;
  assign ram_enable[2] = dut.u_core.g_bank[2].u_bank.u_ram.ce_in;
  assign ram_enable[3] = dut.u_core.g_bank[3].u_bank.u_ram.ce_in;
  assign ram_enable[4] = dut.u_core.g_bank[4].u_bank.u_ram.ce_in;
  assign ram_enable[5] = dut.u_core.g_bank[5].u_bank.u_ram.ce_in;
  assign ram_enable[6] = dut.u_core.g_bank[6].u_bank.u_ram.ce_in;
  assign ram_enable[7] = dut.u_core.g_bank[7].u_bank.u_ram.ce_in;
  assign ram_enable[8] = dut.u_core.u_sched.u_ram.ce_in;

  assign ram_write[0] = dut.u_core.g_bank[0].u_bank.u_ram.we_in;
  assign ram_write[1] = dut.u_core.g_bank[1].u_bank.u_ram.we_in;
  assign ram_write[2] = dut.u_core.g_bank[2].u_bank.u_ram.we_in;
  assign ram_write[3] = dut.u_core.g_bank[3].u_bank.u_ram.we_in;
  assign ram_write[4] = dut.u_core.g_bank[4].u_bank.u_ram.we_in;
  assign ram_write[5] = dut.u_core.g_bank[5].u_bank.u_ram.we_in;
  assign ram_write[6] = dut.u_core.g_bank[6].u_bank.u_ram.we_in;
  assign ram_write[7] = dut.u_core.g_bank[7].u_bank.u_ram.we_in;
  assign ram_write[8] = dut.u_core.u_sched.u_ram.we_in;

  assign ram_address[0] = dut.u_core.g_bank[0].u_bank.u_ram.addr_in;
  assign ram_address[1] = dut.u_core.g_bank[1].u_bank.u_ram.addr_in;
  assign ram_address[2] = dut.u_core.g_bank[2].u_bank.u_ram.addr_in;
  assign ram_address[3] = dut.u_core.g_bank[3].u_bank.u_ram.addr_in;
  assign ram_address[4] = dut.u_core.g_bank[4].u_bank.u_ram.addr_in;
  assign ram_address[5] = dut.u_core.g_bank[5].u_bank.u_ram.addr_in;
  assign ram_address[6] = dut.u_core.g_bank[6].u_bank.u_ram.addr_in;
  assign ram_address[7] = dut.u_core.g_bank[7].u_bank.u_ram.addr_in;
  assign ram_address[8] = dut.u_core.u_sched.u_ram.addr_in;

  // checks
  int errors = 0;
  bit in_reset = 1'b1;
  bit started = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.1f ns: XCHECK FAIL: %s", $realtime, message);
    end
  endtask

  // outputs are sampled between clock edges, from the first core_clk edge on
  initial begin
    @(posedge core_clk);
    started = 1'b1;
  end

  always @(negedge core_clk) begin
    if (started) begin
      if ($isunknown({match_tready, result_tvalid, result_tlast, reg_ack})) begin
        fail($sformatf("control output unknown: match_tready %b, result_tvalid %b, result_tlast %b, reg_ack %b",
                       match_tready, result_tvalid, result_tlast, reg_ack));
      end
      if (in_reset && (match_tready !== 1'b0 || result_tvalid !== 1'b0 || reg_ack !== 1'b0)) begin
        fail($sformatf("in reset: match_tready %b, result_tvalid %b, reg_ack %b", match_tready, result_tvalid, reg_ack));
      end
      for (int i = 0; i < RAMS; i++) begin
        if (in_reset && ram_enable[i] !== 1'b0) begin
          fail($sformatf("SRAM %0d: ce_in %b in reset", i, ram_enable[i]));
        end
        if ($isunknown(ram_enable[i])) begin
          fail($sformatf("SRAM %0d: ce_in unknown", i));
        end
        if (ram_enable[i] === 1'b1 && ($isunknown(ram_write[i]) || $isunknown(ram_address[i]))) begin
          fail($sformatf("SRAM %0d: enabled with we_in %b, addr_in %b", i, ram_write[i], ram_address[i]));
        end
      end
    end
  end

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    real start;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    start = $realtime;
    while (reg_ack !== 1'b1 && $realtime - start < ACCESS_LIMIT_NS) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%03x", address));
    end
    data = reg_rdata;
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_we = 1'bx;
    while (reg_ack !== 1'b0 && $realtime - start < 2 * ACCESS_LIMIT_NS) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays %b after address 0x%03x", reg_ack, address));
    end
  endtask

  initial begin
    logic [31:0] data;

    // both resets at their minimum length, asserted from the unknown start state
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_reset = 1'b0;

    #(IDLE_NS);

    read_register(10'h000, data);
    if (data[31:4] !== 28'h5A48471) begin
      fail($sformatf("ID_STATUS reads %h", data));
    end
    read_register(10'h001, data);
    if ($isunknown(data)) begin
      fail($sformatf("CTRL reads %h", data));
    end
    #(IDLE_NS);

    if (errors > 0) begin
      $fatal(1, "XCHECK FAIL: %0d errors", errors);
    end
    $display("XCHECK PASS: reset of %0.1f ns, reg_clk phase %0.2f ns", RESET_NS, reg_phase);
    $finish;
  end

endmodule
