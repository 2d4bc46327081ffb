module hge_f2q (
  input  logic [31:0] value,
  output logic        ok,
  output logic [15:0] code
);

  // code = round(value * 2^13), ties to even; values from 2^10 up never fit
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [4:0]  shift;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic [23:0] lost;
  logic        round_up;
  logic [24:0] rounded;
  logic        fits;

  assign exponent = value[30:23];
  assign significand = {1'b1, value[22:0]};
  assign shift = (exponent < 8'd112) ? 5'd25 : 5'(8'd137 - exponent);
  assign kept = significand >> shift;
  assign lost = significand << (5'd24 - shift);
  assign guard = lost[23];
  assign sticky = (lost[22:0] != 23'd0);
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign fits = value[31] ? (rounded <= 25'd32768) : (rounded <= 25'd32767);

  always_comb begin
    if (exponent == 8'hFF) begin
      ok = 1'b0;
      code = 16'd0;
    end else if (exponent == 8'd0) begin
      ok = 1'b1;
      code = 16'd0;
    end else if (exponent >= 8'd137) begin
      ok = 1'b0;
      code = 16'd0;
    end else begin
      ok = fits;
      code = value[31] ? (16'd0 - rounded[15:0]) : rounded[15:0];
    end
  end

endmodule
