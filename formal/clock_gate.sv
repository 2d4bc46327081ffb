module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable
);

  logic [2:0] cycles = 3'd0;
  logic       started;
  logic       gclk;
  logic [3:0] gated;
  logic [3:0] enabled;
  logic       enable_seen;

  always_ff @(posedge clk) begin
    if (!started) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign started = cycles == 3'd5;

  hge_clock_gate u_gate (
    .clk     (clk),
    .en      (enable | ~rst_n),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      gated <= 4'd0;
    end else begin
      gated <= gated + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    enable_seen <= enable;
  end

  // the same counter with a plain enable; the broken run gives it the enable a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 4'd0;
`ifdef LATE_ENABLE
    end else if (enable_seen) begin
`else
    end else if (enable) begin
`endif
      enabled <= enabled + 4'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (gated == enabled);
    end
  end

endmodule
