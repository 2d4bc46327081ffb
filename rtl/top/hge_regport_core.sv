module hge_regport_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        request_toggle,
  input  logic        held_we,
  input  logic [9:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        complete_toggle,
  output logic [31:0] complete_rdata,

  output logic        req_valid,
  output logic        req_we,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  logic clear_n;
  logic request_sync;
  logic request_seen;
  logic request_event;
  logic outstanding;
  logic reply_wanted;
  logic reply;

  assign clear_n = rst_n & reg_rst_n;

  // request detect
  hge_sync u_request_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // an access orphaned by a register-side reset still completes in the core, so a new one waits for its response
  assign request_event = (request_sync != request_seen) & ~outstanding & clear_n;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request_seen <= 1'b0;
    end else if (request_event) begin
      request_seen <= request_sync;
    end
  end

  // qualified capture
  always_ff @(posedge clk) begin
    if (request_event) begin
      req_we <= held_we;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (request_event) begin
      outstanding <= 1'b1;
    end else if (resp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      reply_wanted <= 1'b0;
    end else if (request_event) begin
      reply_wanted <= 1'b1;
    end else if (resp_valid) begin
      reply_wanted <= 1'b0;
    end
  end

  assign reply = resp_valid & reply_wanted;

  always_ff @(posedge clk) begin
    if (reply) begin
      complete_rdata <= resp_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      complete_toggle <= 1'b0;
    end else if (reply) begin
      complete_toggle <= ~complete_toggle;
    end
  end

endmodule
