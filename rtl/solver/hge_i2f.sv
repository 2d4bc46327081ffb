module hge_i2f (
  input  logic              negative,
  input  logic [23:0]       magnitude,
  input  logic signed [7:0] scale,
  output logic [31:0]       result
);

  // (-1)^negative * magnitude * 2^scale, exact
  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic [7:0]  exponent;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(23 - i);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;
  assign exponent = 8'(8'sd127 + 8'sd23 + scale) - {3'd0, leading_zeros};

  always_comb begin
    if (magnitude == 24'd0) begin
      result = 32'd0;
    end else begin
      result = {negative, exponent, normalized[22:0]};
    end
  end

endmodule
