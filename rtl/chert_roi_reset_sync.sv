// ==========================================================================
// chert_roi_reset_sync.sv : reset with asynchronous assertion, synchronous release
// ==========================================================================

module chert_roi_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic release_stage;

  // Release chain
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      first_stage   <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage   <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // Test-mode bypass
  assign rst_n_sync = test_mode ? rst_n_raw : release_stage;

endmodule
