// ============================================================================
// chert_roi_bank_sum.sv : carry-propagate sum of one bank
// ============================================================================

module chert_roi_bank_sum
  import chert_roi_pkg::*;
(
  input  logic                         root_clk,
  input  logic                         scan_en,
  input  logic                         load,
  input  logic [BANK_WIDTH-1:0]        sum_vector,
  input  logic [BANK_WIDTH-1:0]        carry_vector,
  output logic signed [BANK_WIDTH-1:0] bank_sum
);

  logic sum_clk;

  chert_roi_clock_gate sum_gate (
    .clk_in      (root_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    bank_sum <= sum_vector + carry_vector;
  end

endmodule
