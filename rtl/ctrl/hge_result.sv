module hge_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] load_coef,
  input  logic [11:0]  load_count,
  output logic         free,
  output logic         busy,
  output logic         frame_sent,
  output logic [31:0]  result_tdata,
  output logic         result_tvalid,
  output logic         result_tlast,
  input  logic         result_tready
);

  logic         full;
  logic [3:0]   beat;
  logic [127:0] coef;
  logic [11:0]  count;
  logic         buffer_gclk;
  logic         out_valid;
  logic         advance;
  logic [15:0]  code;
  logic [31:0]  word;
  logic [15:0]  magnitude;
  logic [15:0]  normal;
  logic [3:0]   top_bit;

  assign free       = ~full;
  assign busy       = full | out_valid;
  assign frame_sent = out_valid & result_tlast & result_tready;

  // held result
  hge_clock_gate u_cg_buffer (
    .clk     (clk),
    .en      ((load & ~full) | ~rst_n),
    .test_en (scan_en),
    .gclk    (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    coef  <= load_coef;
    count <= load_count;
  end

  // next beat, the Q2.13 code as an exact FP32 value
  always_comb begin
    code      = coef[16*beat[2:0] +: 16];
    magnitude = code[15] ? (~code + 16'd1) : code;
    top_bit   = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (magnitude[b]) begin
        top_bit = 4'(b);
      end
    end
    normal = magnitude << (4'd15 - top_bit);
    if (beat == 4'd8) begin
      word = {20'd0, count};
    end else if (code == 16'd0) begin
      word = 32'd0;
    end else begin
      word = {code[15], 8'd114 + {4'd0, top_bit}, normal[14:0], 8'd0};
    end
  end

  // output flops stay on the ungated clock so the port keeps the tree's
  // mean insertion delay; result_tready enables them in the same cycle
  assign advance = result_tready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full         <= 1'b0;
      beat         <= 4'd0;
      out_valid    <= 1'b0;
      result_tlast <= 1'b0;
      result_tdata <= 32'd0;
    end else begin
      if (load && !full) begin
        full <= 1'b1;
      end
      if (advance) begin
        if (full) begin
          out_valid    <= 1'b1;
          result_tlast <= beat == 4'd8;
          result_tdata <= word;
          if (beat == 4'd8) begin
            beat <= 4'd0;
            full <= 1'b0;
          end else begin
            beat <= beat + 4'd1;
          end
        end else begin
          out_valid    <= 1'b0;
          result_tlast <= 1'b0;
        end
      end
    end
  end

  assign result_tvalid = out_valid & port_rst_n;

endmodule
