module miter_harness (
  input  logic clk,
  input  logic rst_n
);

  logic [2:0] cycles = 3'd0;
  logic       started;
  logic       trigger;

  // the shortest reset that the interface allows: five rising edges
  always_ff @(posedge clk) begin
    if (!started) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign started = cycles == 3'd5;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // inputs left open are free in every step and the same for both designs
  `MITER u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (1'b0),
    .in_check   (1'b1),
    .trigger    (trigger)
  );

  // The miter is checked in reset too, since both copies start from the same
  // zero state. Checked only after reset, the induction step could begin inside
  // the reset window with the copies apart and would need more than five steps.
  always_comb begin
    assert (!trigger);
  end

endmodule
