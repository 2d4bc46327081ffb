module hge_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        held_we,
  output logic [9:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        complete_toggle,
  input  logic [31:0] complete_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5A484710;

  logic        clear_n;
  logic        req_in;
  logic        we_in;
  logic [9:0]  addr_in;
  logic [31:0] wdata_in;
  logic        busy;
  logic        ack;
  logic        idle_request;
  logic        answer_id;
  logic        start;
  logic        complete_sync;
  logic        complete_seen;
  logic        complete_event;
  logic        finish;

  // either reset clears the crossing, and both reset copies assert without waiting for a clock edge
  assign clear_n = rst_n & core_rst_n;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // request start
  assign idle_request = req_in & ~busy & ~ack;
  assign answer_id = idle_request & (addr_in == 10'h000);
  assign start = idle_request & (addr_in != 10'h000) & clear_n;

  always_ff @(posedge clk) begin
    if (start) begin
      held_we <= we_in;
      held_addr <= addr_in;
      held_wdata <= wdata_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // completion detect
  hge_sync u_complete_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (complete_toggle),
    .q     (complete_sync)
  );

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      complete_seen <= 1'b0;
    end else begin
      complete_seen <= complete_sync;
    end
  end

  // the detector is gated by the reset copies as well, so a reset that asserts between two edges blocks it at once
  assign complete_event = (complete_sync != complete_seen) & clear_n;
  assign finish = complete_event & busy;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (complete_event) begin
      busy <= 1'b0;
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!req_in) begin
      ack <= 1'b0;
    end else if (answer_id | finish) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_id) begin
      reg_rdata <= {ID_VALUE[31:1], core_rst_n};
    end else if (finish) begin
      reg_rdata <= complete_rdata;
    end
  end

  assign reg_ack = ack & rst_n;

endmodule
