module core_stand_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  latency,

  input  logic        req_valid,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata
);

  logic [31:0] words [0:1023];
  logic        pending = 1'b0;
  logic [1:0]  wait_cycles;
  logic [31:0] answer;
  int          collisions = 0;

  // a write answers with its own data, so that the completion carries a known word
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      if (req_valid) begin
        if (pending) begin
          collisions++;
        end
        if (req_we) begin
          words[req_addr] <= req_wdata;
        end
        answer <= req_we ? req_wdata : words[req_addr];
        wait_cycles <= latency;
        pending <= 1'b1;
      end else if (pending) begin
        if (wait_cycles == 2'd0) begin
          resp_valid <= 1'b1;
          resp_rdata <= answer;
          pending <= 1'b0;
        end else begin
          wait_cycles <= wait_cycles - 2'd1;
        end
      end
    end
  end

endmodule
