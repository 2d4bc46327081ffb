module hge_pretest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [255:0] records,
  input  logic [31:0]  area_min,
  output logic         reading,
  output logic         finished,
  output logic         reject
);

  // sequence of the 16 products: image (bit 3), triangle (bits 2:1), product (bit 0)
  logic        running;
  logic [3:0]  count;
  logic        d_valid;
  logic        d_last;
  logic        d_second;
  logic        h_valid;
  logic        h_last;
  logic        h_second;
  logic        p_valid;
  logic        p_last;
  logic        p_second;
  logic        a_valid;
  logic        a_last;
  logic        area_small;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      running <= start & ~abort;
      count <= 4'd0;
      d_valid <= 1'b0;
      h_valid <= 1'b0;
      p_valid <= 1'b0;
      a_valid <= 1'b0;
      finished <= 1'b0;
      reject <= 1'b0;
    end else begin
      if (running) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          running <= 1'b0;
        end
      end
      d_valid <= running;
      h_valid <= d_valid;
      p_valid <= h_valid;
      a_valid <= p_valid & p_second;
      if (a_valid && area_small) begin
        reject <= 1'b1;
      end
      if (a_valid && a_last) begin
        finished <= 1'b1;
      end
    end
  end

  assign reading = running;

  // triangle corners
  logic [1:0] corner_a;
  logic [1:0] corner_b;
  logic [1:0] corner_c;

  always_comb begin
    case (count[2:1])
      2'd0: begin
        corner_a = 2'd0;
        corner_b = 2'd1;
        corner_c = 2'd2;
      end
      2'd1: begin
        corner_a = 2'd0;
        corner_b = 2'd1;
        corner_c = 2'd3;
      end
      2'd2: begin
        corner_a = 2'd0;
        corner_b = 2'd2;
        corner_c = 2'd3;
      end
      default: begin
        corner_a = 2'd1;
        corner_b = 2'd2;
        corner_c = 2'd3;
      end
    endcase
  end

  // point coordinates of the selected image
  logic signed [15:0] xa;
  logic signed [15:0] ya;
  logic signed [15:0] xb;
  logic signed [15:0] yb;
  logic signed [15:0] xc;
  logic signed [15:0] yc;
  logic [5:0] field;

  assign field = count[3] ? 6'd32 : 6'd0;
  assign xa = records[64 * corner_a + field +: 16];
  assign ya = records[64 * corner_a + field + 16 +: 16];
  assign xb = records[64 * corner_b + field +: 16];
  assign yb = records[64 * corner_b + field + 16 +: 16];
  assign xc = records[64 * corner_c + field +: 16];
  assign yc = records[64 * corner_c + field + 16 +: 16];

  // differences: (xb - xa) * (yc - ya), then (yb - ya) * (xc - xa)
  logic signed [16:0] left;
  logic signed [16:0] right;
  logic signed [16:0] d_left;
  logic signed [16:0] d_right;

  assign left = count[0] ? (17'(yb) - 17'(ya)) : (17'(xb) - 17'(xa));
  assign right = count[0] ? (17'(xc) - 17'(xa)) : (17'(yc) - 17'(ya));

  always_ff @(posedge clk) begin
    d_left <= left;
    d_right <= right;
    d_second <= count[0];
    d_last <= (count == 4'd15);
  end

  // product in two halves of the right operand
  logic signed [25:0] h_low;
  logic signed [24:0] h_high;
  logic signed [33:0] p_product;
  logic signed [33:0] p_first;

  always_ff @(posedge clk) begin
    h_low <= d_left * $signed({1'b0, d_right[8:0]});
    h_high <= d_left * $signed(d_right[16:9]);
    h_second <= d_second;
    h_last <= d_last;
    p_product <= 34'(h_low) + (34'(h_high) <<< 9);
    p_second <= h_second;
    p_last <= h_last;
  end

  // area and its magnitude against the limit
  logic signed [34:0] a_area;
  logic [34:0]        a_magnitude;

  always_ff @(posedge clk) begin
    if (p_valid && !p_second) begin
      p_first <= p_product;
    end
    a_area <= 35'(p_first) - 35'(p_product);
    a_last <= p_last;
  end

  assign a_magnitude = a_area[34] ? 35'(-a_area) : 35'(a_area);
  assign area_small = (a_magnitude < {3'd0, area_min});

endmodule
