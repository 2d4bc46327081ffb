module ingest_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [63:0] match_tdata,
  input  logic        match_tvalid,
  input  logic        match_tlast
);

  logic [2:0]  cycles = 3'd0;
  logic        started;

  logic        load_enable;
  logic        frame_end;
  logic [11:0] frame_n;

  logic        match_tready;
  logic [7:0]  bank_we;
  logic [7:0]  bank_row;
  logic [63:0] bank_wdata;
  logic        frame_start;
  logic        overrun;
  logic        loading;

  logic        mutant_match_tready;
  logic [7:0]  mutant_bank_we;
  logic [7:0]  mutant_bank_row;
  logic [63:0] mutant_bank_wdata;
  logic        mutant_frame_start;
  logic        mutant_frame_end;
  logic [11:0] mutant_frame_n;
  logic        mutant_overrun;
  logic        mutant_loading;

  // the shortest reset that the interface allows: five rising edges
  always_ff @(posedge clk) begin
    if (!started) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign started = cycles == 3'd5;

  hge_ingest u_ingest (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (1'b0),
    .match_tdata  (match_tdata),
    .match_tvalid (match_tvalid),
    .match_tlast  (match_tlast),
    .match_tready (match_tready),
    .load_enable  (load_enable),
    .bank_we      (bank_we),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_n      (frame_n),
    .overrun      (overrun),
    .loading      (loading)
  );

  // inputs left open are free in every step
  hge_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .frame_end   (frame_end),
    .frame_n     (frame_n),
    .load_enable (load_enable)
  );

  // the mutated ingest beside the original, on the same inputs
  hge_ingest_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (1'b0),
    .match_tdata  (match_tdata),
    .match_tvalid (match_tvalid),
    .match_tlast  (match_tlast),
    .match_tready (mutant_match_tready),
    .load_enable  (load_enable),
    .bank_we      (mutant_bank_we),
    .bank_row     (mutant_bank_row),
    .bank_wdata   (mutant_bank_wdata),
    .frame_start  (mutant_frame_start),
    .frame_end    (mutant_frame_end),
    .frame_n      (mutant_frame_n),
    .overrun      (mutant_overrun),
    .loading      (mutant_loading)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (mutant_match_tready == match_tready);
      assert (mutant_bank_we == bank_we);
      assert (mutant_bank_row == bank_row);
      assert (mutant_bank_wdata == bank_wdata);
      assert (mutant_frame_start == frame_start);
      assert (mutant_frame_end == frame_end);
      assert (mutant_frame_n == frame_n);
      assert (mutant_overrun == overrun);
      assert (mutant_loading == loading);
    end
  end

endmodule
