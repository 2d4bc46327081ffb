module hge_solver_rf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [6:0]  write_first,
  input  logic [6:0]  write_second,
  input  logic        write_clear,
  input  logic        write_ones,
  input  logic [31:0] write_data,
  input  logic [6:0]  read_first,
  input  logic [6:0]  read_second,
  input  logic [3:0]  read_factor,
  output logic [31:0] first_data,
  output logic [31:0] second_data,
  output logic [31:0] factor_data
);

  // entries 0..71 hold the 8 x 9 matrix (row * 9 + column), 72..87 the two factor banks
  localparam int MATRIX = 72;
  localparam int ENTRIES = 88;

  logic [31:0] matrix [MATRIX];
  logic [31:0] factor [ENTRIES - MATRIX];
  logic [31:0] data;

  always_comb begin
    if (write_clear) begin
      data = 32'd0;
    end else if (write_ones) begin
      data = 32'h3F800000;
    end else begin
      data = write_data;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write;
    logic gclk;

    // the 1.0 entries of the minimal system: row 2k column 2 and row 2k + 1 column 5
    if (e < MATRIX && (e % 18 == 2 || e % 18 == 14)) begin : g_one
      assign write = write_clear | write_ones
                   | (write_valid & (write_first == 7'(e) | write_second == 7'(e)));
    end else begin : g_plain
      assign write = write_clear
                   | (write_valid & (write_first == 7'(e) | write_second == 7'(e)));
    end

    hge_clock_gate u_gate (
      .clk     (clk),
      .en      (write | ~rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [31:0] value;

    always_ff @(posedge gclk) begin
      value <= data;
    end

    if (e < MATRIX) begin : g_matrix
      assign matrix[e] = value;
    end else begin : g_factor
      assign factor[e - MATRIX] = value;
    end
  end

  // indices past the matrix read zero, so simulation and netlist agree
  assign first_data = (read_first < 7'(MATRIX)) ? matrix[read_first] : 32'd0;
  assign second_data = (read_second < 7'(MATRIX)) ? matrix[read_second] : 32'd0;
  assign factor_data = factor[read_factor];

endmodule
