// ============================================================================
// chert_roi_accum_memory.sv : accumulator macro, 256 x 32, two ports
// ============================================================================

module chert_roi_accum_memory (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  // Enables held low in scan shift
  logic port_a_enable;
  logic port_b_enable;

  assign port_a_enable = read_enable & ~scan_en;
  assign port_b_enable = write_enable & ~scan_en;

  // Port A reads, port B writes, BIST tied off
  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (port_a_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (port_b_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
