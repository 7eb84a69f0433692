// ============================================================================
// chert_roi.sv : Chert-ROI top level
// ============================================================================

module chert_roi
  import chert_roi_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Pixel input
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [63:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,

  // Result output
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_sum,
  output logic [5:0]   res_group,
  output logic [1:0]   res_slot,
  output logic         res_last,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [14:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;

  chert_roi_reset_sync core_reset_sync (
    .clk        (clk),
    .rst_n_raw  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  chert_roi_reset_sync port_reset_sync (
    .clk        (reg_clk),
    .rst_n_raw  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic pixel_enable;
  logic accum_enable;
  logic access_enable;
  logic pixel_clk;
  logic accum_clk;
  logic access_clk;

  chert_roi_clock_gate pixel_root_gate (
    .clk_in      (clk),
    .enable      (pixel_enable),
    .test_enable (scan_en),
    .clk_out     (pixel_clk)
  );

  chert_roi_clock_gate accum_root_gate (
    .clk_in      (clk),
    .enable      (accum_enable),
    .test_enable (scan_en),
    .clk_out     (accum_clk)
  );

  chert_roi_clock_gate access_root_gate (
    .clk_in      (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .clk_out     (access_clk)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [14:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_pending;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  chert_roi_reg_port reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .core_rst_n_raw (rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_pending (access_pending),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // ==========================================================================
  // P0 input buffer
  // ==========================================================================

  logic        advance;
  logic        accept_allowed;
  logic [1:0]  tail_beats;
  logic        head_counted;
  logic        next_valid;
  logic        next_sof;
  logic        next_eol;
  logic        next_tail;
  logic        head_pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_sof;
  logic        head_eol;

  chert_roi_input_buffer input_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .accept_allowed (accept_allowed),
    .tail_beats     (tail_beats),
    .head_counted   (head_counted),
    .next_tail      (next_tail),
    .pop            (head_pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sof       (head_sof),
    .head_eol       (head_eol),
    .next_valid     (next_valid),
    .next_sof       (next_sof),
    .next_eol       (next_eol)
  );

  // ==========================================================================
  // P1 window
  // ==========================================================================

  // valid[k] and token[k] are loaded at the end of stage Pk, k = 1 to 10.
  logic [10:1] valid;
  token_t      token [10:1];

  logic        arm_request;
  logic [3:0]  arm_x0;
  logic [4:0]  arm_width;
  logic [5:0]  arm_y0;
  logic [6:0]  arm_height;
  logic [1:0]  arm_slot;
  logic        arm_drain;
  logic        abort_request;
  logic        armed;
  logic        running;
  logic        draining;
  logic        clearing;
  logic        queued;
  logic [1:0]  slot;
  logic        sof_error;
  logic        eol_error;
  logic        token_issue;
  logic [9:0]  table_address;
  logic [63:0] window_pixels;

  chert_roi_window window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sof       (head_sof),
    .head_eol       (head_eol),
    .head_pop       (head_pop),
    .accept_allowed (accept_allowed),
    .tail_beats     (tail_beats),
    .head_counted   (head_counted),
    .next_valid     (next_valid),
    .next_sof       (next_sof),
    .next_eol       (next_eol),
    .next_tail      (next_tail),
    .arm_request    (arm_request),
    .arm_x0         (arm_x0),
    .arm_width      (arm_width),
    .arm_y0         (arm_y0),
    .arm_height     (arm_height),
    .arm_slot       (arm_slot),
    .arm_drain      (arm_drain),
    .abort_request  (abort_request),
    .armed          (armed),
    .running        (running),
    .draining       (draining),
    .clearing       (clearing),
    .queued         (queued),
    .slot           (slot),
    .sof_error      (sof_error),
    .eol_error      (eol_error),
    .token_issue    (token_issue),
    .window_valid   (valid[1]),
    .window_token   (token[1]),
    .table_address  (table_address),
    .window_pixels  (window_pixels)
  );

  // ==========================================================================
  // Token registers, P2 to P10
  // ==========================================================================

  for (genvar stage = 2; stage <= 10; stage++) begin : stages
    logic root_clk;

    // Stages up to P8 run on the pixel root clock, the rest on the accumulate one
    if (stage < 9) begin : pixel_path
      assign root_clk = pixel_clk;
    end else begin : accum_path
      assign root_clk = accum_clk;
    end

    chert_roi_token_stage token_stage (
      .clk       (clk),
      .root_clk  (root_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .advance   (advance),
      .valid_in  (valid[stage-1]),
      .token_in  (token[stage-1]),
      .valid_out (valid[stage]),
      .token_out (token[stage])
    );
  end

  // Data loads of the beat stages P4 to P9
  logic [8:3] beat_load;

  for (genvar stage = 3; stage <= 8; stage++) begin : loads
    assign beat_load[stage] = advance & valid[stage] & token_is_beat(token[stage]);
  end

  // ==========================================================================
  // P2 and P3 table read and capture
  // ==========================================================================

  logic [PIXELS-1:0]       table_access_enable;
  logic                    table_access_write;
  logic [9:0]              table_access_address;
  logic [63:0]             table_access_data;
  logic [63:0]             table_access_mask;
  logic                    table_access_capture;
  logic [PIXELS-1:0][63:0] capture_words;
  logic [63:0]             capture_pixels;

  chert_roi_table_read table_read (
    .root_clk       (pixel_clk),
    .scan_en        (scan_en),
    .advance        (advance),
    .window_valid   (valid[1]),
    .window_token   (token[1]),
    .table_address  (table_address),
    .window_pixels  (window_pixels),
    .read_valid     (valid[2]),
    .read_token     (token[2]),
    .access_enable  (table_access_enable),
    .access_write   (table_access_write),
    .access_address (table_access_address),
    .access_data    (table_access_data),
    .access_mask    (table_access_mask),
    .access_capture (table_access_capture),
    .capture_words  (capture_words),
    .capture_pixels (capture_pixels)
  );

  // ==========================================================================
  // P4 to P7 correction lanes
  // ==========================================================================

  logic [LANES-1:0][15:0] corrected;
  logic [LANES-1:0][39:0] weights;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [15:0] raw;
    logic [63:0] table_word;

    // Each token of a beat takes its own group of pixels
    if (PARTS == 1) begin : whole_beat
      assign raw        = capture_pixels[16*lane +: 16];
      assign table_word = capture_words[lane];
    end else begin : split_beat
      token_t     capture_token;
      logic [1:0] pixel;

      assign capture_token = token[3];
      assign pixel         = 2'(capture_token.part * LANES + lane);
      assign raw           = capture_pixels[16*pixel +: 16];
      assign table_word    = capture_words[pixel];
    end

    chert_roi_correction correction (
      .root_clk   (pixel_clk),
      .scan_en    (scan_en),
      .load       (beat_load[6:3]),
      .raw        (raw),
      .table_word (table_word),
      .corrected  (corrected[lane]),
      .weights    (weights[lane])
    );
  end

  // ==========================================================================
  // P8 scatter array
  // ==========================================================================

  logic [BANKS-1:0][BANK_WIDTH-1:0] sum_vector;
  logic [BANKS-1:0][BANK_WIDTH-1:0] carry_vector;

  chert_roi_scatter scatter (
    .root_clk     (pixel_clk),
    .scan_en      (scan_en),
    .load         (beat_load[7]),
    .corrected    (corrected),
    .weights      (weights),
    .sum_vector   (sum_vector),
    .carry_vector (carry_vector)
  );

  // ==========================================================================
  // P9 to P11 bank sums and accumulators
  // ==========================================================================

  logic [BANKS-1:0]                accum_access_read;
  logic [BANKS-1:0]                accum_access_write;
  logic [7:0]                      accum_access_word;
  logic [SUM_WIDTH-1:0]            accum_access_data;
  logic [BANKS-1:0][SUM_WIDTH-1:0] accum_words;
  logic [BANKS-1:0][SUM_WIDTH-1:0] results;

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic signed [BANK_WIDTH-1:0] bank_sum;

    chert_roi_bank_sum bank_sum_unit (
      .root_clk     (accum_clk),
      .scan_en      (scan_en),
      .load         (beat_load[8]),
      .sum_vector   (sum_vector[bank]),
      .carry_vector (carry_vector[bank]),
      .bank_sum     (bank_sum)
    );

    chert_roi_accumulator #(
      .BANK (bank)
    ) accumulator (
      .root_clk     (accum_clk),
      .scan_en      (scan_en),
      .advance      (advance),
      .lookup_valid (valid[8]),
      .lookup_token (token[8]),
      .add_valid    (valid[9]),
      .add_token    (token[9]),
      .bank_sum     (bank_sum),
      .write_valid  (valid[10]),
      .write_token  (token[10]),
      .access_read  (accum_access_read[bank]),
      .access_write (accum_access_write[bank]),
      .access_word  (accum_access_word),
      .access_data  (accum_access_data),
      .read_data    (accum_words[bank]),
      .result       (results[bank])
    );
  end

  // ==========================================================================
  // P12 output buffer and advance enable
  // ==========================================================================

  logic output_empty;

  chert_roi_output_buffer output_buffer (
    .clk         (clk),
    .root_clk    (accum_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (valid[10]),
    .write_token (token[10]),
    .results     (results),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_sum     (res_sum),
    .res_group   (res_group),
    .res_slot    (res_slot),
    .res_last    (res_last),
    .advance     (advance),
    .empty       (output_empty)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic pixel_busy;
  logic accum_busy;

  assign pixel_busy = |valid[7:1];
  assign accum_busy = (|valid) | ~output_empty;

  chert_roi_control control (
    .clk            (clk),
    .access_clk     (access_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_pending (access_pending),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .armed          (armed),
    .running        (running),
    .draining       (draining),
    .clearing       (clearing),
    .queued         (queued),
    .slot           (slot),
    .sof_error      (sof_error),
    .eol_error      (eol_error),
    .arm_request    (arm_request),
    .arm_x0         (arm_x0),
    .arm_width      (arm_width),
    .arm_y0         (arm_y0),
    .arm_height     (arm_height),
    .arm_slot       (arm_slot),
    .arm_drain      (arm_drain),
    .abort_request  (abort_request),
    .table_enable   (table_access_enable),
    .table_write    (table_access_write),
    .table_address  (table_access_address),
    .table_data     (table_access_data),
    .table_mask     (table_access_mask),
    .table_capture  (table_access_capture),
    .table_words    (capture_words),
    .accum_read     (accum_access_read),
    .accum_write    (accum_access_write),
    .accum_word     (accum_access_word),
    .accum_data     (accum_access_data),
    .accum_words    (accum_words),
    .token_issue    (token_issue),
    .pixel_busy     (pixel_busy),
    .accum_busy     (accum_busy),
    .pixel_enable   (pixel_enable),
    .accum_enable   (accum_enable),
    .access_enable  (access_enable)
  );

endmodule
