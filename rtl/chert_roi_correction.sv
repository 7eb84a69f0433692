// ============================================================================
// chert_roi_correction.sv : offset, gain, rounding and saturation of a lane
// ============================================================================

module chert_roi_correction (
  input  logic               root_clk,
  input  logic               scan_en,
  input  logic [3:0]         load,
  input  logic [15:0]        raw,
  input  logic [63:0]        table_word,
  output logic signed [15:0] corrected,
  output logic [39:0]        weights
);

  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : gates
    chert_roi_clock_gate stage_gate (
      .clk_in      (root_clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .clk_out     (stage_clk[stage])
    );
  end

  // ==========================================================================
  // P4 difference
  // ==========================================================================

  logic signed [16:0] difference;
  logic [11:0]        gain;
  logic [39:0]        weights_p4;

  always_ff @(posedge stage_clk[0]) begin
    difference <= $signed({1'b0, raw}) - $signed({5'b0, table_word[11:0]});
    gain       <= table_word[23:12];
    weights_p4 <= table_word[63:24];
  end

  // ==========================================================================
  // P5 partial products
  // ==========================================================================

  // The gain is split in two 6-bit halves so that each stage holds a short multiply.
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic [39:0]        weights_p5;

  always_ff @(posedge stage_clk[1]) begin
    partial_low  <= difference * $signed({1'b0, gain[5:0]});
    partial_high <= difference * $signed({1'b0, gain[11:6]});
    weights_p5   <= weights_p4;
  end

  // ==========================================================================
  // P6 product
  // ==========================================================================

  logic signed [29:0] product;
  logic [39:0]        weights_p6;

  always_ff @(posedge stage_clk[2]) begin
    product    <= (30'(partial_high) <<< 6) + 30'(partial_low);
    weights_p6 <= weights_p5;
  end

  // ==========================================================================
  // P7 rounding and saturation
  // ==========================================================================

  logic signed [29:0] rounded;
  logic signed [19:0] quotient;
  logic               above;
  logic               below;
  logic signed [15:0] saturated;

  assign rounded  = product + 30'sd512;
  assign quotient = rounded[29:10];
  assign above    = (quotient > 20'sd32767);
  assign below    = (quotient < -20'sd32768);

  assign saturated = above ? 16'sh7FFF : below ? 16'sh8000 : quotient[15:0];

  always_ff @(posedge stage_clk[3]) begin
    corrected <= saturated;
    weights   <= weights_p6;
  end

endmodule
