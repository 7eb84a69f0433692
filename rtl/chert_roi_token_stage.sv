// ============================================================================
// chert_roi_token_stage.sv : one pipeline stage of token and valid
// ============================================================================

module chert_roi_token_stage
  import chert_roi_pkg::*;
(
  input  logic   clk,
  input  logic   root_clk,
  input  logic   rst_n,
  input  logic   scan_en,
  input  logic   advance,
  input  logic   valid_in,
  input  token_t token_in,
  output logic   valid_out,
  output token_t token_out
);

  // Valid bit, moved by advance alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else if (advance) begin
      valid_out <= valid_in;
    end
  end

  // Token fields
  logic stage_clk;

  chert_roi_clock_gate stage_gate (
    .clk_in      (root_clk),
    .enable      (advance & valid_in),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    token_out <= token_in;
  end

endmodule
