// ============================================================================
// chert_roi_table_read.sv : pixel table read and capture, P2 and P3
// ============================================================================

module chert_roi_table_read
  import chert_roi_pkg::*;
(
  input  logic                    root_clk,
  input  logic                    scan_en,
  input  logic                    advance,

  // Stage P1 register
  input  logic                    window_valid,
  input  token_t                  window_token,
  input  logic [9:0]              table_address,
  input  logic [63:0]             window_pixels,

  // Stage P2 token
  input  logic                    read_valid,
  input  token_t                  read_token,

  // Register access
  input  logic [PIXELS-1:0]       access_enable,
  input  logic                    access_write,
  input  logic [9:0]              access_address,
  input  logic [63:0]             access_data,
  input  logic [63:0]             access_mask,
  input  logic                    access_capture,

  // Stage P3 registers
  output logic [PIXELS-1:0][63:0] capture_words,
  output logic [63:0]             capture_pixels
);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                    pipeline_read;
  logic                    access_active;
  logic [9:0]              macro_address;
  logic [PIXELS-1:0][63:0] macro_data;

  assign pipeline_read = advance & window_valid & token_is_beat(window_token) & (window_token.part == 2'd0);
  assign access_active = |access_enable;
  assign macro_address = access_active ? access_address : table_address;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : tables
    chert_roi_table_memory memory (
      .clk        (root_clk),
      .scan_en    (scan_en),
      .enable     (pipeline_read | access_enable[pixel]),
      .write      (access_enable[pixel] & access_write),
      .address    (macro_address),
      .write_data (access_data),
      .bit_mask   (access_mask),
      .read_data  (macro_data[pixel])
    );
  end

  // ==========================================================================
  // Stage P2 pixels
  // ==========================================================================

  logic        read_clk;
  logic [63:0] read_pixels;

  chert_roi_clock_gate read_gate (
    .clk_in      (root_clk),
    .enable      (advance & window_valid & token_is_beat(window_token)),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pixels <= window_pixels;
  end

  // ==========================================================================
  // Stage P3 capture at the macro pins
  // ==========================================================================

  logic capture_clk;
  logic pixels_clk;
  logic capture_load;

  assign capture_load = (advance & read_valid & token_is_beat(read_token) & (read_token.part == 2'd0)) | access_capture;

  chert_roi_clock_gate capture_gate (
    .clk_in      (root_clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_words <= macro_data;
  end

  chert_roi_clock_gate pixels_gate (
    .clk_in      (root_clk),
    .enable      (advance & read_valid & token_is_beat(read_token)),
    .test_enable (scan_en),
    .clk_out     (pixels_clk)
  );

  always_ff @(posedge pixels_clk) begin
    capture_pixels <= read_pixels;
  end

endmodule
