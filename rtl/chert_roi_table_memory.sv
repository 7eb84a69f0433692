// ============================================================================
// chert_roi_table_memory.sv : pixel table macro, 1024 x 64
// ============================================================================

module chert_roi_table_memory (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  // Enables held low in scan shift
  logic memory_enable;
  logic write_enable;
  logic read_enable;

  assign memory_enable = enable & ~scan_en;
  assign write_enable  = enable & write & ~scan_en;
  assign read_enable   = enable & ~write & ~scan_en;

  // Macro, BIST tied off
  RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
