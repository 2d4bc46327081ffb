module hge_stat_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        add,
  input  logic [31:0] amount,
  output logic [31:0] value
);

  logic gclk;

  hge_clock_gate u_cg (
    .clk     (clk),
    .en      (clear | add | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n || clear) begin
      value <= 32'd0;
    end else begin
      value <= value + amount;
    end
  end

endmodule
