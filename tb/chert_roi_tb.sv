// ============================================================================
// chert_roi_tb.sv : self-checking testbench of the Chert-ROI top
// ============================================================================

`timescale 1ns / 1ps

module chert_roi_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES       = chert_roi_pkg::LANES;
  localparam int BEAT_CYCLES = 4 / LANES;

  localparam logic [14:0] ADDR_ACCUM  = 15'h2000;
  localparam logic [14:0] ADDR_WIN_X  = 15'h4000;
  localparam logic [14:0] ADDR_WIN_Y  = 15'h4001;
  localparam logic [14:0] ADDR_ARM    = 15'h4002;
  localparam logic [14:0] ADDR_ABORT  = 15'h4003;
  localparam logic [14:0] ADDR_STATUS = 15'h4004;
  localparam logic [14:0] ADDR_ERROR  = 15'h4005;
  localparam logic [14:0] ADDR_CONFIG = 15'h4006;

  localparam int STATUS_IDLE     = 0;
  localparam int STATUS_ARMED    = 1;
  localparam int STATUS_RUNNING  = 2;
  localparam int STATUS_DRAINING = 3;
  localparam int STATUS_CLEARING = 4;
  localparam int STATUS_QUEUED   = 5;

  localparam logic [31:0] WIN_X_RESET = 32'h0000_1000;
  localparam logic [31:0] WIN_Y_RESET = 32'h0000_4000;

  localparam int  FIRST_SUM_LIMIT = 20;
  localparam int  LAST_SUM_LIMIT  = 84;
  localparam int  CLEAR_CYCLES    = 256;
  localparam int  ANSWER_LIMIT    = 32;
  localparam int  STALL_LIMIT     = 6000;
  localparam real RESET_NS        = 60.0;
  localparam real REG_HALF_NS     = 10.0;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_STALLS = 4;

  localparam int PIXELS_RANDOM  = 0;
  localparam int PIXELS_EXTREME = 1;
  localparam int PIXELS_EDGES   = 2;

  localparam int TABLE_RANDOM    = 0;
  localparam int TABLE_HIGH_GAIN = 1;

  localparam int RESET_CORE = 0;
  localparam int RESET_PORT = 1;
  localparam int RESET_BOTH = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b1;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [63:0]  pix_data  = '0;
  logic         pix_sof   = 1'b0;
  logic         pix_eol   = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_sum;
  logic [5:0]   res_group;
  logic [1:0]   res_slot;
  logic         res_last;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [14:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  chert_roi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_sum   (res_sum),
    .res_group (res_group),
    .res_slot  (res_slot),
    .res_last  (res_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control and clocks
  // ==========================================================================

  string  test_name;
  int     seed            = 0;
  real    clk_period_ns   = 0.0;
  real    clk_high_ns     = 0.0;
  real    reg_phase_ns    = 0.0;
  bit     clocks_started  = 1'b0;
  bit     bench_finished  = 1'b0;
  int     error_count     = 0;
  longint clk_cycle       = 0;
  longint watchdog_cycles = 0;

  initial begin
    wait (clocks_started);
    forever begin
      #(clk_period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_started);
    #(reg_phase_ns);
    forever begin
      #(REG_HALF_NS) reg_clk = 1'b1;
      #(REG_HALF_NS) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) clk_cycle++;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("%0.3f ns MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (bench_finished)
      return;
    bench_finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", error_count, test_name);
    $finish;
  endtask

  // Watchdog
  always @(negedge clk) begin
    if (clocks_started && clk_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, clk_cycle));
      finish_bench();
    end
    if (error_count > 200)
      finish_bench();
  end

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  typedef struct {
    int slot;
    bit drain;
    int x0;
    int width;
    int y0;
    int height;
    int id;
  } arm_t;

  typedef struct packed {
    logic [127:0] sum;
    logic [5:0]   group;
    logic [1:0]   slot;
    logic         last;
  } result_t;

  typedef struct packed {
    logic [63:0] data;
    logic        sof;
    logic        eol;
    logic [15:0] gap;
  } beat_t;

  typedef struct {
    bit          whole_image;
    logic [63:0] data;
    bit          sof;
    bit          eol;
    int          x0;
    int          width;
    int          y0;
    int          height;
    int          style;
    int          gap_percent;
    int          gap_max;
    int          first_gap;
    int          last_gap;
  } stream_item_t;

  logic [63:0] table_word  [4][1024];
  bit          table_known [4][1024][2];
  logic [31:0] accum_sum   [4][64][4];

  int win_x0     = 0;
  int win_width  = 0;
  int win_y0     = 0;
  int win_height = 0;

  bit   armed_valid    = 1'b0;
  bit   queued_valid   = 1'b0;
  bit   running        = 1'b0;
  bit   draining       = 1'b0;
  bit   clear_pending  = 1'b0;
  arm_t armed_image    = '{default: 0};
  arm_t queued_image   = '{default: 0};
  arm_t running_image  = '{default: 0};
  int   draining_id    = 0;
  int   line_index     = 0;
  int   beat_index     = 0;
  bit   sof_error      = 1'b0;
  bit   eol_error      = 1'b0;
  int   next_image_id  = 0;
  int   images_started = 0;
  int   images_ended   = 0;

  stream_item_t stream_items [$];
  beat_t        current_beat       = '0;
  bit           current_valid      = 1'b0;
  int           item_line          = 0;
  int           item_beat          = 0;
  int           pending_beats      = 0;
  bit           pixel_hold         = 1'b0;
  int           pixel_idle_percent = 0;
  int           gap_left           = 0;
  longint       beats_accepted     = 0;

  // beat whose outcome an abort trial decides
  bit           trial_open         = 1'b0;
  bit           trial_resolved     = 1'b0;
  bit           trial_ran          = 1'b0;
  beat_t        trial_beat         = '0;
  longint       trial_beat_cycle   = 0;
  real          trial_beat_ns      = 0.0;

  result_t expected_results [$];
  int      expected_ids     [$];
  result_t received_results [$];
  result_t model_drains     [$];

  // per image
  longint first_beat_cycle   [int];
  longint last_beat_cycle    [int];
  real    first_beat_ns      [int];
  longint first_result_cycle [int];
  longint last_result_cycle  [int];
  bit     image_aborted      [int];

  int     core_reset_edges     = 0;
  longint core_release_cycle   = 0;
  real    core_release_ns      = 0.0;
  longint last_ready_low_cycle = 0;
  longint results_taken        = 0;
  int     latency_checked      = 0;

  // ==========================================================================
  // Reference model functions
  // ==========================================================================

  function automatic int corrected_pixel(input logic [15:0] raw, input logic [11:0] offset,
                                         input logic [11:0] gain);
    longint difference;
    longint quotient;
    difference = longint'(raw) - longint'(offset);
    quotient = (difference * longint'(gain) + 512) >>> 10;
    if (quotient > 32767)
      quotient = 32767;
    if (quotient < -32768)
      quotient = -32768;
    return int'(quotient);
  endfunction

  function automatic int weight_of(input logic [63:0] word, input int bank);
    logic signed [9:0] weight;
    weight = word[24 + 10 * bank +: 10];
    return int'(weight);
  endfunction

  function automatic void model_accumulate(input int slot, input int bx, input int row,
                                           input logic [63:0] data);
    int word;
    int corrected [4];
    int cell_x;
    int cell_y;
    word = row * 16 + bx;
    cell_x = bx;
    cell_y = row / 4;

    for (int p = 0; p < 4; p++) begin
      if (!table_known[p][word][0] || !table_known[p][word][1])
        fail($sformatf("bench streams beat (%0d, %0d) with table %0d word %0d not loaded", bx, row, p, word));
      corrected[p] = corrected_pixel(data[16 * p +: 16], table_word[p][word][11:0], table_word[p][word][23:12]);
    end

    for (int bank = 0; bank < 4; bank++) begin
      int column;
      int site_row;
      int group;
      logic [31:0] sum;
      column = (cell_x % 2 == bank % 2) ? cell_x : cell_x - 1;
      site_row = (cell_y % 2 == bank / 2) ? cell_y : cell_y - 1;
      if (column < 0 || site_row < 0)
        continue;
      group = (site_row / 2) * 8 + column / 2;
      sum = '0;
      for (int p = 0; p < 4; p++)
        sum += 32'(corrected[p] * weight_of(table_word[p][word], bank));
      accum_sum[slot][group][bank] += sum;
    end
  endfunction

  function automatic void promote_queued();
    if (queued_valid) begin
      armed_image = queued_image;
      armed_valid = 1'b1;
      queued_valid = 1'b0;
    end
  endfunction

  function automatic void finish_drain();
    draining = 1'b0;
    promote_queued();
  endfunction

  function automatic void model_end_image(input bit aborted);
    arm_t image;
    image = running_image;
    running = 1'b0;
    images_ended++;
    image_aborted[image.id] = aborted;
    if (!(image.drain || aborted)) begin
      promote_queued();
      return;
    end

    for (int group = 0; group < 64; group++) begin
      result_t result;
      result.sum = {accum_sum[image.slot][group][3], accum_sum[image.slot][group][2],
                    accum_sum[image.slot][group][1], accum_sum[image.slot][group][0]};
      result.group = 6'(group);
      result.slot = 2'(image.slot);
      result.last = (group == 63);
      expected_results.push_back(result);
      expected_ids.push_back(image.id);
      model_drains.push_back(result);
      for (int bank = 0; bank < 4; bank++)
        accum_sum[image.slot][group][bank] = '0;
    end
    draining = 1'b1;
    draining_id = image.id;
  endfunction

  function automatic void model_beat(input logic [63:0] data, input bit sof, input bit eol,
                                     input longint cycle, input real time_ns);
    int id;
    if (draining)
      finish_drain();

    if (!running) begin
      if (!(armed_valid && sof))
        return;
      running = 1'b1;
      running_image = armed_image;
      armed_valid = 1'b0;
      line_index = 0;
      beat_index = 0;
      images_started++;
      first_beat_cycle[running_image.id] = cycle;
      first_beat_ns[running_image.id] = time_ns;
    end else if (sof) begin
      sof_error = 1'b1;
      line_index = 0;
      beat_index = 0;
    end

    id = running_image.id;
    model_accumulate(running_image.slot, running_image.x0 + beat_index, running_image.y0 + line_index, data);
    last_beat_cycle[id] = cycle;

    if (eol || beat_index == running_image.width - 1) begin
      if (eol != (beat_index == running_image.width - 1))
        eol_error = 1'b1;
      line_index++;
      beat_index = 0;
      if (line_index == running_image.height)
        model_end_image(1'b0);
    end else begin
      beat_index++;
    end
  endfunction

  function automatic bit model_arm(input int slot, input bit drain);
    arm_t image;
    if (queued_valid)
      return 1'b0;
    image = '{slot, drain, win_x0, win_width, win_y0, win_height, next_image_id};
    next_image_id++;
    if (!armed_valid && !running && !draining) begin
      armed_image = image;
      armed_valid = 1'b1;
    end else begin
      queued_image = image;
      queued_valid = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic void model_abort();
    if (running)
      model_end_image(1'b1);
    else if (armed_valid && !draining)
      armed_valid = 1'b0;
  endfunction

  function automatic bit model_idle();
    return !armed_valid && !queued_valid && !running && !draining && !clear_pending
           && expected_results.size() == 0;
  endfunction

  function automatic void model_core_reset();
    for (int slot = 0; slot < 4; slot++)
      for (int group = 0; group < 64; group++)
        for (int bank = 0; bank < 4; bank++)
          accum_sum[slot][group][bank] = '0;
    for (int p = 0; p < 4; p++)
      for (int word = 0; word < 1024; word++) begin
        table_known[p][word][0] = 1'b0;
        table_known[p][word][1] = 1'b0;
      end
    win_x0 = 0;
    win_width = 16;
    win_y0 = 0;
    win_height = 64;
    armed_valid = 1'b0;
    queued_valid = 1'b0;
    running = 1'b0;
    draining = 1'b0;
    clear_pending = 1'b1;
    sof_error = 1'b0;
    eol_error = 1'b0;
    expected_results.delete();
    expected_ids.delete();
    stream_items.delete();
    current_valid = 1'b0;
    item_line = 0;
    item_beat = 0;
    pending_beats = 0;
  endfunction

  // Register map of the model
  function automatic bit model_refuses_write(input logic [14:0] addr, input logic [31:0] data);
    if (!rst_n)
      return 1'b1;
    if (addr < 15'h2400)
      return !model_idle();
    case (addr)
      ADDR_WIN_X: return data[12:8] == 0 || int'(data[3:0]) + int'(data[12:8]) > 16;
      ADDR_WIN_Y: return data[14:8] == 0 || int'(data[5:0]) + int'(data[14:8]) > 64;
      ADDR_ARM:   return queued_valid;
      ADDR_ABORT: return 1'b0;
      ADDR_ERROR: return 1'b0;
      default:    return 1'b1;
    endcase
  endfunction

  function automatic void model_apply_write(input logic [14:0] addr, input logic [31:0] data);
    if (addr < 15'h2000) begin
      int table_index;
      int word;
      int half;
      table_index = int'(addr[12:11]);
      word = int'(addr[10:1]);
      half = int'(addr[0]);
      table_word[table_index][word][32 * half +: 32] = data;
      table_known[table_index][word][half] = 1'b1;
    end else if (addr < 15'h2400) begin
      int word;
      word = int'(addr[7:0]);
      accum_sum[word / 64][word % 64][addr[9:8]] = data;
    end else begin
      case (addr)
        ADDR_WIN_X: begin
          win_x0 = int'(data[3:0]);
          win_width = int'(data[12:8]);
        end
        ADDR_WIN_Y: begin
          win_y0 = int'(data[5:0]);
          win_height = int'(data[14:8]);
        end
        ADDR_ARM: void'(model_arm(int'(data[1:0]), data[4]));
        ADDR_ABORT: model_abort();
        ADDR_ERROR: begin
          if (data[0])
            sof_error = 1'b0;
          if (data[1])
            eol_error = 1'b0;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void model_read(input logic [14:0] addr, output bit refused,
                                     output bit known, output logic [31:0] value);
    refused = 1'b0;
    known = 1'b1;
    value = '0;
    if (!rst_n) begin
      refused = 1'b1;
      return;
    end
    if (addr < 15'h2000) begin
      int table_index;
      int word;
      int half;
      table_index = int'(addr[12:11]);
      word = int'(addr[10:1]);
      half = int'(addr[0]);
      refused = !model_idle();
      known = table_known[table_index][word][half];
      value = table_word[table_index][word][32 * half +: 32];
    end else if (addr < 15'h2400) begin
      int word;
      word = int'(addr[7:0]);
      refused = !model_idle();
      value = accum_sum[word / 64][word % 64][addr[9:8]];
    end else begin
      case (addr)
        ADDR_WIN_X:  value = {19'b0, 5'(win_width), 4'b0, 4'(win_x0)};
        ADDR_WIN_Y:  value = {17'b0, 7'(win_height), 2'b0, 6'(win_y0)};
        ADDR_ARM:    value = '0;
        ADDR_ABORT:  value = '0;
        ADDR_STATUS: known = 1'b0;
        ADDR_ERROR:  value = {30'b0, eol_error, sof_error};
        ADDR_CONFIG: value = 32'(LANES);
        default:     refused = 1'b1;
      endcase
    end
  endfunction

  function automatic logic [31:0] quiet_status();
    logic [31:0] value;
    value = '0;
    value[STATUS_IDLE] = model_idle();
    value[STATUS_ARMED] = armed_valid;
    value[STATUS_RUNNING] = running;
    value[STATUS_QUEUED] = queued_valid;
    if (running)
      value[9:8] = 2'(running_image.slot);
    else if (armed_valid)
      value[9:8] = 2'(armed_image.slot);
    return value;
  endfunction

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  always @(negedge rst_n) begin
    core_reset_edges++;
    model_core_reset();
  end

  always @(posedge rst_n) begin
    core_reset_edges++;
    core_release_cycle = clk_cycle;
    core_release_ns = $realtime;
  end

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  // Next beat from the front of the stream, images laid out as their window
  function automatic void next_beat();
    stream_item_t item;
    item = stream_items[0];
    if (!item.whole_image) begin
      current_beat = '{item.data, item.sof, item.eol, 16'(item.first_gap)};
      void'(stream_items.pop_front());
      return;
    end

    current_beat.data = make_pixels(item.style, item.x0 + item_beat, item.y0 + item_line);
    current_beat.sof = item_line == 0 && item_beat == 0;
    current_beat.eol = item_beat == item.width - 1;
    current_beat.gap = '0;
    if (item.gap_max > 0 && $urandom_range(99) < item.gap_percent)
      current_beat.gap = 16'($urandom_range(item.gap_max, 1));
    if (current_beat.sof && item.first_gap > 0)
      current_beat.gap = 16'(item.first_gap);
    if (item_line == item.height - 1 && current_beat.eol && item.last_gap > 0)
      current_beat.gap = 16'(item.last_gap);

    item_beat++;
    if (item_beat == item.width) begin
      item_beat = 0;
      item_line++;
    end
    if (item_line == item.height) begin
      item_line = 0;
      void'(stream_items.pop_front());
    end
  endfunction

  function automatic void drive_pixels();
    bit present;
    if (!current_valid && stream_items.size() != 0) begin
      next_beat();
      current_valid = 1'b1;
      gap_left = int'(current_beat.gap);
    end

    present = 1'b0;
    if (current_valid && !pixel_hold) begin
      if (gap_left > 0)
        gap_left--;
      else
        present = $urandom_range(99) >= pixel_idle_percent;
    end

    if (!present) begin
      pix_valid = 1'b0;
      pix_data = {$urandom, $urandom};
      pix_sof = 1'($urandom);
      pix_eol = 1'($urandom);
      return;
    end

    pix_valid = 1'b1;
    pix_data = current_beat.data;
    pix_sof = current_beat.sof;
    pix_eol = current_beat.eol;
    if (pix_ready && rst_n) begin
      if (trial_open) begin
        trial_beat = current_beat;
        trial_beat_cycle = clk_cycle + 1;
        trial_beat_ns = $realtime + clk_period_ns - clk_high_ns;
      end else begin
        model_beat(pix_data, pix_sof, pix_eol, clk_cycle + 1, $realtime + clk_period_ns - clk_high_ns);
      end
      beats_accepted++;
      pending_beats--;
      current_valid = 1'b0;
    end
  endfunction

  initial begin
    wait (clocks_started);
    forever begin
      @(negedge clk);
      drive_pixels();
    end
  end

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  int      ready_mode    = 0;
  int      ready_percent = 0;
  int      ready_run     = 0;
  bit      stall_open    = 1'b0;
  int      stall_edges   = 0;
  result_t stall_result  = '0;
  bit      outputs_seen  = 1'b0;
  result_t last_outputs  = '0;

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW:    return 1'b0;
      READY_TOGGLE: return !res_ready;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_STALLS: begin
        if (ready_run == 0) begin
          if (res_ready)
            ready_run = $urandom_range(400, 60);
          else
            ready_run = $urandom_range(40, 1);
          ready_run--;
          return !res_ready;
        end
        ready_run--;
        return res_ready;
      end
      default:      return 1'b1;
    endcase
  endfunction

  function automatic void take_result();
    result_t got;
    result_t expected;
    int      id;
    got = '{res_sum, res_group, res_slot, res_last};
    received_results.push_back(got);
    results_taken++;
    if (expected_results.size() == 0) begin
      fail($sformatf("extra result: slot %0d group %0d last %0d sum %h", got.slot, got.group, got.last, got.sum));
      return;
    end

    expected = expected_results.pop_front();
    id = expected_ids.pop_front();
    if (got != expected)
      fail($sformatf("result of image %0d: slot %0d group %0d last %0d sum %h, expected slot %0d group %0d last %0d sum %h",
                     id, got.slot, got.group, got.last, got.sum,
                     expected.slot, expected.group, expected.last, expected.sum));
    if (expected.group == 0)
      first_result_cycle[id] = clk_cycle + 1;
    if (!expected.last)
      return;

    last_result_cycle[id] = clk_cycle + 1;
    if (draining && id == draining_id)
      finish_drain();
    if (!image_aborted[id] && first_beat_cycle.exists(id) && last_ready_low_cycle < first_beat_cycle[id])
      check_latency(id);
  endfunction

  function automatic void check_latency(input int id);
    longint first;
    longint last;
    if (!first_result_cycle.exists(id) || !last_beat_cycle.exists(id))
      return;
    first = first_result_cycle[id] - last_beat_cycle[id];
    last = last_result_cycle[id] - last_beat_cycle[id];
    latency_checked++;
    if (first > FIRST_SUM_LIMIT)
      fail($sformatf("image %0d: first result %0d cycles after the last beat, limit %0d", id, first, FIRST_SUM_LIMIT));
    if (last > LAST_SUM_LIMIT)
      fail($sformatf("image %0d: last result %0d cycles after the last beat, limit %0d", id, last, LAST_SUM_LIMIT));
  endfunction

  function automatic void watch_results();
    result_t outputs;
    outputs = '{res_sum, res_group, res_slot, res_last};
    if (!rst_n) begin
      if (res_valid)
        fail("res_valid high while rst_n is low");
      if (pix_ready)
        fail("pix_ready high while rst_n is low");
      if (outputs != '0)
        fail($sformatf("result outputs %h while rst_n is low, expected zero", outputs));
      stall_open = 1'b0;
    end

    // held while res_valid is low
    if (rst_n && outputs_seen && !res_valid && outputs != last_outputs)
      fail($sformatf("result outputs changed from %h to %h with res_valid low", last_outputs, outputs));
    outputs_seen = 1'b1;
    last_outputs = outputs;

    // held result
    if (stall_open && rst_n && stall_edges == core_reset_edges) begin
      if (!res_valid)
        fail("res_valid fell while res_ready was low");
      else if ({res_sum, res_group, res_slot, res_last} != stall_result)
        fail($sformatf("result changed while res_ready was low: group %0d became %0d", stall_result.group, res_group));
    end

    // clear after core reset
    if (rst_n && pix_ready && clk_cycle - core_release_cycle <= CLEAR_CYCLES)
      fail($sformatf("pix_ready high %0d cycles after the core reset, during the accumulator clear",
                     clk_cycle - core_release_cycle));

    res_ready = next_ready();
    if (!res_ready)
      last_ready_low_cycle = clk_cycle + 1;
    if (rst_n && res_valid && res_ready)
      take_result();
    stall_open = rst_n && res_valid && !res_ready;
    stall_edges = core_reset_edges;
    stall_result = '{res_sum, res_group, res_slot, res_last};
  endfunction

  initial begin
    wait (clocks_started);
    forever begin
      @(negedge clk);
      watch_results();
    end
  end

  // ==========================================================================
  // Register port engine
  // ==========================================================================

  bit          host_pending        = 1'b0;
  bit          host_busy           = 1'b0;
  bit          host_checked        = 1'b0;
  int          host_edges          = 0;
  bit          host_we             = 1'b0;
  logic [14:0] host_addr           = '0;
  logic [31:0] host_wdata          = '0;
  bit          host_err            = 1'b0;
  logic [31:0] host_rdata          = '0;
  bit          host_abandoned      = 1'b0;
  int          host_finished       = 0;
  int          host_wait           = 0;
  real         host_start_ns       = 0.0;
  int          transfer_cycles     = 0;
  int          transfer_cycles_max = 0;
  longint      transfers_done      = 0;
  int          hold_after_answer   = 0;
  int          hold_left           = 0;

  function automatic void scramble_payload();
    reg_we = 1'($urandom);
    reg_addr = 15'($urandom);
    reg_wdata = $urandom;
  endfunction

  // Answer against the model, which takes the write's effect
  function automatic void check_transfer();
    bit          refused;
    bit          known;
    logic [31:0] expected;
    if (host_we) begin
      refused = model_refuses_write(host_addr, host_wdata);
      if (reg_err != refused)
        fail($sformatf("write of %h to %h: reg_err %0d, expected %0d", host_wdata, host_addr, reg_err, refused));
      else if (!reg_err)
        model_apply_write(host_addr, host_wdata);
      return;
    end
    model_read(host_addr, refused, known, expected);
    if (reg_err != refused)
      fail($sformatf("read of %h: reg_err %0d, expected %0d", host_addr, reg_err, refused));
    else if (!reg_err && known && reg_rdata != expected)
      fail($sformatf("read of %h: %h, expected %h", host_addr, reg_rdata, expected));
  endfunction

  function automatic void step_register_port();
    if (!reg_rst_n) begin
      if (reg_ack || reg_err)
        fail("reg_ack or reg_err high while reg_rst_n is low");
      if (host_busy) begin
        if (host_checked)
          fail($sformatf("transfer to %h lost in a port reset", host_addr));
        host_busy = 1'b0;
        host_abandoned = 1'b1;
        host_finished++;
      end
      reg_req = 1'b0;
      scramble_payload();
      return;
    end

    // request held high after its answer
    if (hold_left > 0) begin
      if (reg_ack)
        fail($sformatf("second reg_ack to a request to %h held high", host_addr));
      hold_left--;
      if (hold_left == 0) begin
        reg_req = 1'b0;
        scramble_payload();
        host_busy = 1'b0;
        host_finished++;
      end
      return;
    end

    if (host_busy) begin
      host_wait++;
      if (reg_ack) begin
        host_err = reg_err;
        host_rdata = reg_rdata;
        host_abandoned = 1'b0;
        transfer_cycles = host_wait;
        if (host_wait > transfer_cycles_max)
          transfer_cycles_max = host_wait;
        if ((host_we || reg_err) && reg_rdata != 0)
          fail($sformatf("reg_rdata %h on a write or refusal to %h", reg_rdata, host_addr));
        if (host_checked && host_edges == core_reset_edges)
          check_transfer();
        transfers_done++;
        if (hold_after_answer > 0) begin
          hold_left = hold_after_answer;
          return;
        end
        reg_req = 1'b0;
        scramble_payload();
        host_busy = 1'b0;
        host_finished++;
      end else if (host_wait >= ANSWER_LIMIT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of %h", ANSWER_LIMIT,
                       host_we ? "write" : "read", host_addr));
        reg_req = 1'b0;
        host_busy = 1'b0;
        host_abandoned = 1'b1;
        host_finished++;
      end
      return;
    end

    if (reg_ack)
      fail("reg_ack with no request open");
    if (host_pending) begin
      reg_req = 1'b1;
      reg_we = host_we;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
      host_pending = 1'b0;
      host_busy = 1'b1;
      host_wait = 0;
      host_edges = core_reset_edges;
      host_start_ns = $realtime;
    end else begin
      scramble_payload();
    end
  endfunction

  initial begin
    wait (clocks_started);
    forever begin
      @(negedge reg_clk);
      step_register_port();
    end
  end

  task automatic host_transfer(input bit we, input logic [14:0] addr, input logic [31:0] wdata,
                               input bit checked, output bit err, output logic [31:0] rdata,
                               output bit abandoned);
    int target;
    while (host_pending || host_busy)
      @(posedge reg_clk);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_checked = checked;
    target = host_finished + 1;
    host_pending = 1'b1;
    while (host_finished < target)
      @(posedge reg_clk);
    err = host_err;
    rdata = host_rdata;
    abandoned = host_abandoned;
  endtask

  // Unchecked, for transfers whose outcome the specification leaves open
  task automatic reg_access(input bit we, input logic [14:0] addr, input logic [31:0] wdata,
                            output bit err, output logic [31:0] rdata, output bit abandoned);
    host_transfer(we, addr, wdata, 1'b0, err, rdata, abandoned);
  endtask

  // ==========================================================================
  // Register tasks checked against the model
  // ==========================================================================

  task automatic reg_write(input logic [14:0] addr, input logic [31:0] data);
    bit          err;
    bit          abandoned;
    logic [31:0] rdata;
    host_transfer(1'b1, addr, data, 1'b1, err, rdata, abandoned);
  endtask

  task automatic reg_read(input logic [14:0] addr, output logic [31:0] data);
    bit err;
    bit abandoned;
    host_transfer(1'b0, addr, $urandom, 1'b1, err, data, abandoned);
  endtask

  task automatic reg_check(input logic [14:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic write_expect(input logic [14:0] addr, input logic [31:0] data, input bit refused);
    if (model_refuses_write(addr, data) != refused)
      fail($sformatf("bench: model refusal of %h to %h is not %0d", data, addr, refused));
    reg_write(addr, data);
  endtask

  function automatic logic [14:0] table_address(input int table_index, input int word, input int half);
    return 15'(table_index * 2048 + word * 2 + half);
  endfunction

  function automatic logic [14:0] accum_address(input int bank, input int slot, input int group);
    return ADDR_ACCUM + 15'(bank * 256 + slot * 64 + group);
  endfunction

  task automatic write_table_word(input int table_index, input int word, input logic [63:0] value);
    reg_write(table_address(table_index, word, 0), value[31:0]);
    reg_write(table_address(table_index, word, 1), value[63:32]);
  endtask

  task automatic set_window(input int x0, input int width, input int y0, input int height);
    reg_write(ADDR_WIN_X, {19'b0, 5'(width), 4'b0, 4'(x0)});
    reg_write(ADDR_WIN_Y, {17'b0, 7'(height), 2'b0, 6'(y0)});
  endtask

  task automatic arm(input int slot, input bit drain);
    reg_write(ADDR_ARM, {27'b0, drain, 2'b0, 2'(slot)});
  endtask

  task automatic abort_image();
    reg_write(ADDR_ABORT, $urandom);
  endtask

  task automatic check_status(input string where);
    bit          err;
    bit          abandoned;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    expected = quiet_status();
    mask = 32'hFFFF_FFFF;
    if (!running && !armed_valid)
      mask[9:8] = 2'b00;
    reg_access(1'b0, ADDR_STATUS, $urandom, err, value, abandoned);
    if (err || abandoned)
      fail($sformatf("%s: STATUS read refused", where));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h", where, value, expected));
    if (!pix_ready)
      fail($sformatf("%s: pix_ready low with no drain, clear or full buffer", where));
  endtask

  task automatic read_status(output logic [31:0] value);
    bit err;
    bit abandoned;
    reg_access(1'b0, ADDR_STATUS, $urandom, err, value, abandoned);
    if (err || abandoned)
      fail("STATUS read refused");
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_beats_sent();
    int     idle;
    longint seen;
    idle = 0;
    seen = beats_accepted;
    while (pending_beats != 0) begin
      @(negedge clk);
      if (beats_accepted != seen) begin
        seen = beats_accepted;
        idle = 0;
      end else if (++idle > STALL_LIMIT) begin
        fail($sformatf("pixel port stalled with %0d beats left", pending_beats));
        stream_items.delete();
        current_valid = 1'b0;
        pending_beats = 0;
      end
    end
  endtask

  task automatic wait_results();
    int     idle;
    longint seen;
    idle = 0;
    seen = results_taken;
    while (expected_results.size() != 0) begin
      @(negedge clk);
      if (results_taken != seen) begin
        seen = results_taken;
        idle = 0;
      end else if (++idle > STALL_LIMIT) begin
        fail($sformatf("%0d expected results never came", expected_results.size()));
        expected_results.delete();
        expected_ids.delete();
        draining = 1'b0;
        promote_queued();
      end
    end
  endtask

  task automatic wait_started(input int count);
    int waited;
    waited = 0;
    while (images_started < count) begin
      @(negedge clk);
      if (++waited > STALL_LIMIT) begin
        fail($sformatf("image %0d never started", count));
        return;
      end
    end
  endtask

  // The image ends when the window stage takes its last beat, which can
  // trail the port while results are held, so the host polls QUEUED.
  task automatic wait_queue_free();
    logic [31:0] value;
    int          polls;
    polls = 0;
    read_status(value);
    while (value[STATUS_QUEUED]) begin
      if (++polls > STALL_LIMIT) begin
        fail("STATUS.QUEUED never fell");
        return;
      end
      read_status(value);
    end
  endtask

  task automatic settle();
    wait_beats_sent();
    wait_results();
    wait_clk(30);
  endtask

  task automatic wait_idle(input string where);
    logic [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(value);
      if (value[STATUS_IDLE]) begin
        if (!model_idle())
          fail($sformatf("%s: STATUS.IDLE set while the model is busy", where));
        return;
      end
    end
    fail($sformatf("%s: STATUS.IDLE never set, STATUS %h", where, value));
  endtask

  // Post-reset clear
  task automatic wait_clear(input string where);
    bit          err;
    bit          abandoned;
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      reg_access(1'b0, ADDR_STATUS, $urandom, err, value, abandoned);
      if (err && $realtime - core_release_ns > 400.0)
        fail($sformatf("%s: STATUS refused %0.1f ns after the core reset", where, $realtime - core_release_ns));
      if (!err && !abandoned) begin
        if (value[STATUS_IDLE] && value[STATUS_CLEARING])
          fail($sformatf("%s: STATUS %h has IDLE and CLEARING together", where, value));
        if (value[STATUS_IDLE]) begin
          if (clk_cycle - core_release_cycle < CLEAR_CYCLES)
            fail($sformatf("%s: IDLE %0d cycles after the core reset", where, clk_cycle - core_release_cycle));
          clear_pending = 1'b0;
          return;
        end
        if (!value[STATUS_IDLE] && !value[STATUS_CLEARING] && clk_cycle - core_release_cycle < 200)
          fail($sformatf("%s: STATUS %h without CLEARING %0d cycles after the core reset", where, value,
                         clk_cycle - core_release_cycle));
        if (value[STATUS_ARMED] || value[STATUS_RUNNING] || value[STATUS_QUEUED] || value[STATUS_DRAINING])
          fail($sformatf("%s: STATUS %h after the core reset", where, value));
      end
    end
    fail($sformatf("%s: the accumulator clear never ended", where));
    clear_pending = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [9:0] random_weight();
    case ($urandom_range(9))
      0:       return 10'h200;
      1:       return 10'h1FF;
      default: return 10'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] table_value(input int style);
    logic [11:0] offset;
    logic [11:0] gain;
    offset = 12'($urandom);
    gain = 12'($urandom);
    if (style == TABLE_HIGH_GAIN) begin
      case ($urandom_range(3))
        0:       gain = 12'h800;
        1:       gain = 12'hFFF;
        default: gain = 12'($urandom_range(12'hFFF, 12'h800));
      endcase
      case ($urandom_range(3))
        0:       offset = 12'h000;
        1:       offset = 12'hFFF;
        default: offset = 12'($urandom);
      endcase
    end
    return {random_weight(), random_weight(), random_weight(), random_weight(), gain, offset};
  endfunction

  task automatic load_tables(input int x0, input int width, input int y0, input int height,
                             input int style);
    for (int row = y0; row < y0 + height; row++)
      for (int bx = x0; bx < x0 + width; bx++)
        for (int p = 0; p < 4; p++)
          write_table_word(p, row * 16 + bx, table_value(style));
  endtask

  // Reload only the words that a core reset left undefined
  task automatic ensure_tables(input int x0, input int width, input int y0, input int height);
    for (int row = y0; row < y0 + height; row++)
      for (int bx = x0; bx < x0 + width; bx++)
        for (int p = 0; p < 4; p++)
          if (!table_known[p][row * 16 + bx][0] || !table_known[p][row * 16 + bx][1])
            write_table_word(p, row * 16 + bx, table_value(TABLE_RANDOM));
  endtask

  function automatic logic [15:0] edge_pixel(input logic [11:0] offset);
    int value;
    case ($urandom_range(9))
      0:       value = 0;
      1:       value = 65535;
      2:       value = int'(offset);
      3:       value = int'(offset) + 1;
      4:       value = int'(offset) - 1;
      5:       value = int'(offset) + 512;
      6:       value = int'(offset) - 512;
      7:       value = int'(offset) + 16384;
      default: value = int'($urandom_range(65535));
    endcase
    if (value < 0)
      value = 0;
    if (value > 65535)
      value = 65535;
    return 16'(value);
  endfunction

  function automatic logic [63:0] make_pixels(input int style, input int bx, input int row);
    logic [63:0] data;
    int          word;
    word = (row * 16 + bx) % 1024;
    for (int p = 0; p < 4; p++) begin
      case (style)
        PIXELS_EXTREME: data[16 * p +: 16] = $urandom_range(1) ? 16'hFFFF : 16'h0000;
        PIXELS_EDGES:   data[16 * p +: 16] = edge_pixel(table_word[p][word][11:0]);
        default:        data[16 * p +: 16] = 16'($urandom);
      endcase
    end
    return data;
  endfunction

  function automatic void push_beat(input logic [63:0] data, input bit sof, input bit eol, input int gap);
    stream_item_t item;
    item.whole_image = 1'b0;
    item.data = data;
    item.sof = sof;
    item.eol = eol;
    item.first_gap = gap;
    stream_items.push_back(item);
    pending_beats++;
  endfunction

  // One image as the window lays it out, with random gaps before beats
  function automatic void push_paced_image(input int x0, input int width, input int y0, input int height,
                                           input int style, input int gap_percent, input int gap_max,
                                           input int first_gap, input int last_gap);
    stream_item_t item;
    item = '{1'b1, '0, 1'b0, 1'b0, x0, width, y0, height, style, gap_percent, gap_max, first_gap, last_gap};
    stream_items.push_back(item);
    pending_beats += width * height;
  endfunction

  function automatic void push_image(input int x0, input int width, input int y0, input int height,
                                     input int style, input int gap_percent, input int gap_max);
    push_paced_image(x0, width, y0, height, style, gap_percent, gap_max, 0, 0);
  endfunction

  // Window, arm and stream of one image
  task automatic run_image(input int x0, input int width, input int y0, input int height,
                           input int slot, input bit drain, input int style,
                           input int gap_percent, input int gap_max);
    set_window(x0, width, y0, height);
    arm(slot, drain);
    push_image(x0, width, y0, height, style, gap_percent, gap_max);
  endtask

  // Images back to back: the next arm is queued once the previous image runs
  task automatic run_chain(input int count, input int region_rows, input int gap_percent,
                           input int gap_max, input bit drain_always);
    int base;
    base = images_started;
    for (int image = 0; image < count; image++) begin
      int width;
      int height;
      int x0;
      int y0;
      width = $urandom_range(16, 1);
      height = $urandom_range(region_rows, 1);
      x0 = $urandom_range(16 - width);
      y0 = $urandom_range(region_rows - height);
      if (image > 0) begin
        wait_started(base + image);
        wait_queue_free();
      end
      run_image(x0, width, y0, height, $urandom_range(3), drain_always || $urandom_range(3) != 0,
                PIXELS_RANDOM, gap_percent, gap_max);
    end
  endtask

  // Drain whatever a slot holds
  task automatic drain_slot(input int slot);
    ensure_tables(0, 1, 0, 1);
    run_image(0, 1, 0, 1, slot, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic apply_reset(input int kind);
    case (kind)
      RESET_CORE: begin
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      RESET_PORT: begin
        reg_rst_n = 1'b0;
        #(RESET_NS);
        reg_rst_n = 1'b1;
      end
      default: begin
        real lead;
        real lag;
        lead = $urandom_range(3) == 0 ? 0.0 : real'($urandom_range(30000)) / 1000.0;
        lag = real'($urandom_range(30000)) / 1000.0;
        if ($urandom_range(1)) begin
          rst_n = 1'b0;
          #(lead) reg_rst_n = 1'b0;
        end else begin
          reg_rst_n = 1'b0;
          #(lead) rst_n = 1'b0;
        end
        #(RESET_NS);
        if ($urandom_range(1)) begin
          rst_n = 1'b1;
          #(lag) reg_rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b1;
          #(lag) rst_n = 1'b1;
        end
      end
    endcase
  endtask

  // Both resets fall from high, since a flop behind a closed clock gate sees
  // its asynchronous reset only on that edge.
  task automatic power_on_reset();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0 + real'($urandom_range(40000)) / 1000.0);
    if ($urandom_range(1)) begin
      rst_n = 1'b1;
      #(real'($urandom_range(30000)) / 1000.0) reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
      #(real'($urandom_range(30000)) / 1000.0) rst_n = 1'b1;
    end
  endtask

  // First read after a core reset; the port may refuse it while the core leaves reset
  task automatic read_after_core_reset(input logic [14:0] addr, input logic [31:0] expected,
                                       input string where);
    bit          err;
    bit          abandoned;
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      real start;
      start = $realtime;
      reg_access(1'b0, addr, $urandom, err, value, abandoned);
      if (abandoned) begin
        fail($sformatf("%s: read of %h got no answer", where, addr));
        return;
      end
      if (!err) begin
        if (value != expected)
          fail($sformatf("%s: read of %h after core reset gave %h, expected %h", where, addr, value, expected));
        return;
      end
      if (start - core_release_ns > 200.0)
        fail($sformatf("%s: read of %h refused %0.1f ns after the core reset", where, addr, start - core_release_ns));
    end
    fail($sformatf("%s: read of %h always refused", where, addr));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int     images;
    int     base;
    int     first_id;
    longint image_cycles;
    longint frame_cycles;
    longint first_sum;
    longint last_sum;
    real    load_start;
    real    load_end;
    real    idle_start;
    real    idle_end;
    real    armed_start;
    real    armed_end;
    images = 4;

    wait_clear("workload");
    reg_check(ADDR_CONFIG);
    load_tables(0, 16, 0, 64, TABLE_RANDOM);
    set_window(0, 16, 0, 64);
    ready_mode = READY_HIGH;

    // back-to-back images
    first_id = next_image_id;
    base = images_started;
    for (int image = 0; image < images; image++) begin
      if (image > 0)
        wait_started(base + image);
      arm(image % 4, 1'b1);
      push_image(0, 16, 0, 64, PIXELS_RANDOM, 0, 0);
    end
    settle();
    wait_idle("workload");

    image_cycles = 0;
    frame_cycles = 0;
    first_sum = 0;
    last_sum = 0;
    for (int id = first_id; id < first_id + images; id++) begin
      longint span;
      if (!first_beat_cycle.exists(id) || !last_result_cycle.exists(id)) begin
        fail($sformatf("workload image %0d incomplete", id));
        continue;
      end
      span = last_beat_cycle[id] - first_beat_cycle[id] + 1;
      if (span > image_cycles)
        image_cycles = span;
      if (first_result_cycle[id] - last_beat_cycle[id] > first_sum)
        first_sum = first_result_cycle[id] - last_beat_cycle[id];
      if (last_result_cycle[id] - last_beat_cycle[id] > last_sum)
        last_sum = last_result_cycle[id] - last_beat_cycle[id];
      if (id > first_id && first_beat_cycle[id] - first_beat_cycle[id - 1] > frame_cycles)
        frame_cycles = first_beat_cycle[id] - first_beat_cycle[id - 1];
    end
    if (image_cycles > longint'(1023 * BEAT_CYCLES + 1))
      fail($sformatf("64 x 64 image took %0d cycles, at most %0d expected", image_cycles, 1023 * BEAT_CYCLES + 1));
    if (LANES == 4 && frame_cycles != image_cycles + 64)
      fail($sformatf("back-to-back frames every %0d cycles, expected %0d", frame_cycles, image_cycles + 64));
    load_start = first_beat_ns[first_id];
    load_end = first_beat_ns[first_id + images - 1];

    // idle, unarmed
    wait_clk(50);
    idle_start = $realtime;
    wait_clk(2100);
    idle_end = $realtime;
    check_status("workload idle");

    // idle, armed and waiting for pix_sof
    arm(0, 1'b1);
    wait_clk(50);
    armed_start = $realtime;
    wait_clk(2100);
    armed_end = $realtime;
    check_status("workload armed");
    abort_image();
    check_status("workload after abort");

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE image_cycles %0d", image_cycles);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE first_sum_cycles %0d", first_sum);
    $display("FIGURE last_sum_cycles %0d", last_sum);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("FIGURE armed_idle_start_ns %0d", longint'(armed_start));
    $display("FIGURE armed_idle_end_ns %0d", longint'(armed_end));
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    wait_clear("backpressure");
    load_tables(0, 16, 0, 12, TABLE_RANDOM);

    // long stretches low
    ready_mode = READY_STALLS;
    run_chain(4, 12, 0, 0, 1'b1);
    settle();

    // toggling every cycle
    ready_mode = READY_TOGGLE;
    run_chain(3, 12, 10, 3, 1'b1);
    settle();

    // random
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_chain(3, 12, 0, 0, 1'b0);
    settle();
    ready_percent = 15;
    pixel_idle_percent = 20;
    run_chain(3, 12, 0, 0, 1'b1);
    settle();
    pixel_idle_percent = 0;

    // held low through a whole image and its drain
    ready_mode = READY_LOW;
    run_image(0, 16, 0, 12, 2, 1'b1, PIXELS_RANDOM, 0, 0);
    wait_beats_sent();
    wait_clk(800);
    if (expected_results.size() != 64)
      fail($sformatf("%0d results left while res_ready was low, expected 64", expected_results.size()));
    if (pix_ready)
      fail("pix_ready high while the drain waits on res_ready");
    ready_mode = READY_HIGH;
    settle();
    for (int slot = 0; slot < 4; slot++)
      drain_slot(slot);
    check_status("backpressure end");
  endtask

  // ==========================================================================
  // Test: bypass
  // ==========================================================================

  task automatic test_bypass();
    wait_clear("bypass");
    load_tables(0, 16, 0, 12, TABLE_RANDOM);
    load_tables(12, 4, 52, 12, TABLE_RANDOM);
    ready_mode = READY_HIGH;

    // narrow windows at odd and even origins
    for (int pass = 0; pass < 2; pass++) begin
      int gap_percent;
      gap_percent = pass == 0 ? 0 : 35;
      run_image(0, 1, 0, 12, 0, 1'b1, PIXELS_RANDOM, gap_percent, 3);
      run_image(3, 1, 1, 11, 1, 1'b1, PIXELS_RANDOM, gap_percent, 3);
      settle();
      run_image(0, 2, 0, 12, 2, 1'b1, PIXELS_RANDOM, gap_percent, 3);
      settle();
      run_image(5, 2, 2, 10, 3, 1'b1, PIXELS_RANDOM, gap_percent, 3);
      settle();
      run_image(8, 2, 0, 12, 0, 1'b1, PIXELS_RANDOM, gap_percent, 2);
      settle();
      run_image(11, 2, 3, 9, 1, 1'b1, PIXELS_RANDOM, gap_percent, 2);
      settle();
      run_image(1, 3, 0, 12, 2, 1'b1, PIXELS_RANDOM, gap_percent, 2);
      settle();
      run_image(7, 1, 0, 12, 3, 1'b0, PIXELS_RANDOM, gap_percent, 4);
      settle();
      run_image(6, 2, 0, 12, 3, 1'b1, PIXELS_RANDOM, gap_percent, 1);
      settle();
    end

    // withdrawn pix_valid
    pixel_idle_percent = 30;
    run_image(9, 2, 0, 12, 0, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();
    run_image(0, 16, 0, 12, 1, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();
    pixel_idle_percent = 0;

    // same slot right after its drain
    run_image(4, 4, 0, 8, 2, 1'b1, PIXELS_RANDOM, 0, 0);
    wait_started(images_started + 1);
    run_image(4, 2, 0, 6, 2, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();

    // group 63 meets the zero write of its own drain
    for (int variant = 0; variant < 3; variant++) begin
      run_image(12, 4, 52, 12, 1, 1'b1, PIXELS_RANDOM, 0, 0);
      wait_started(images_started + 1);
      case (variant)
        0:       run_image(15, 1, 60, 4, 1, 1'b1, PIXELS_RANDOM, 0, 0);
        1:       run_image(14, 2, 56, 8, 1, 1'b1, PIXELS_RANDOM, 0, 0);
        default: run_image(14, 2, 60, 4, 1, 1'b0, PIXELS_RANDOM, 0, 0);
      endcase
      settle();
    end
    drain_slot(1);
    check_status("bypass end");
  endtask

  // ==========================================================================
  // Test: port
  // ==========================================================================

  function automatic logic [31:0] address_pattern(input logic [14:0] addr, input logic [31:0] salt);
    return (32'(addr) * 32'h9E37_79B1) ^ salt;
  endfunction

  task automatic march_words(input logic [14:0] addresses [$], input string name);
    logic [31:0] zero;
    logic [31:0] one;
    zero = 32'h0000_0000;
    one = 32'hFFFF_FFFF;

    for (int i = 0; i < addresses.size(); i++)
      reg_write(addresses[i], zero);
    for (int i = 0; i < addresses.size(); i++) begin
      reg_check(addresses[i]);
      reg_write(addresses[i], one);
    end
    for (int i = 0; i < addresses.size(); i++) begin
      reg_check(addresses[i]);
      reg_write(addresses[i], zero);
    end
    for (int i = addresses.size() - 1; i >= 0; i--) begin
      reg_check(addresses[i]);
      reg_write(addresses[i], one);
    end
    for (int i = addresses.size() - 1; i >= 0; i--) begin
      reg_check(addresses[i]);
      reg_write(addresses[i], zero);
    end
    for (int i = 0; i < addresses.size(); i++)
      reg_check(addresses[i]);
  endtask

  logic [14:0] refused_addresses [$];

  task automatic refused_accesses(input string where);
    logic [31:0] data;
    logic [14:0] table_target;
    logic [14:0] accum_target;
    table_target = table_address($urandom_range(3), $urandom_range(1023), $urandom_range(1));
    accum_target = accum_address($urandom_range(3), $urandom_range(3), $urandom_range(63));
    write_expect(table_target, $urandom, 1'b1);
    reg_read(table_target, data);
    write_expect(accum_target, $urandom, 1'b1);
    reg_read(accum_target, data);
    refused_addresses.push_back(table_target);
    refused_addresses.push_back(accum_target);
  endtask

  task automatic test_port();
    bit          err;
    bit          abandoned;
    logic [31:0] data;
    logic [31:0] answer;
    logic [31:0] salt;
    int          refusals;
    logic [14:0] addresses [$];

    // first table access after the post-reset clear
    refusals = 0;
    data = $urandom;
    for (int attempt = 0; attempt < 400; attempt++) begin
      reg_access(1'b1, table_address(0, 0, 0), data, err, answer, abandoned);
      if (!err && !abandoned)
        break;
      refusals++;
    end
    if (clk_cycle - core_release_cycle < CLEAR_CYCLES)
      fail($sformatf("table write accepted %0d cycles after reset, during the clear", clk_cycle - core_release_cycle));
    clear_pending = 1'b0;
    reg_read(table_address(0, 0, 0), answer);
    if (answer != data)
      fail($sformatf("first table word after the clear read %h, written %h", answer, data));
    reg_write(table_address(0, 0, 0), data);
    write_table_word(3, 1023, {$urandom, $urandom});
    reg_check(table_address(3, 1023, 1));
    reg_check(table_address(3, 1023, 0));
    $display("port: %0d table writes refused during the clear, first accepted %0d cycles after reset",
             refusals, clk_cycle - core_release_cycle);

    // accumulators after the clear
    for (int addr = 0; addr < 1024; addr++)
      reg_check(ADDR_ACCUM + 15'(addr));

    // March C- over a subset of every macro
    for (int macro = 0; macro < 8; macro++) begin
      addresses.delete();
      for (int pick = 0; pick < 12; pick++) begin
        int word;
        if (macro < 4) begin
          word = pick < 2 ? pick * 1023 : $urandom_range(1023);
          addresses.push_back(table_address(macro, word, pick % 2));
          addresses.push_back(table_address(macro, word, 1 - pick % 2));
        end else begin
          word = pick < 2 ? pick * 255 : $urandom_range(255);
          addresses.push_back(ADDR_ACCUM + 15'((macro - 4) * 256 + word));
        end
      end
      march_words(addresses, $sformatf("macro %0d", macro));
    end

    // address decoder: a distinct word everywhere
    salt = $urandom;
    for (int addr = 0; addr < 15'h2400; addr++)
      reg_write(15'(addr), address_pattern(15'(addr), salt));
    for (int addr = 0; addr < 15'h2400; addr++)
      reg_check(15'(addr));

    // those tables and preloaded sums in use
    ready_mode = READY_HIGH;
    for (int slot = 0; slot < 4; slot++) begin
      run_image($urandom_range(14), 2, $urandom_range(62), 2, slot, 1'b1, PIXELS_RANDOM, 0, 0);
      settle();
    end

    // drain under long back-pressure, finishing after the image
    ready_mode = READY_LOW;
    run_image(2, 4, 10, 8, 1, 1'b1, PIXELS_RANDOM, 0, 0);
    wait_beats_sent();
    wait_clk(400);
    read_status(data);
    if (data[STATUS_IDLE] || !data[STATUS_DRAINING])
      fail($sformatf("STATUS %h while the drain waits on res_ready", data));
    refused_accesses("drain held");
    ready_mode = READY_STALLS;
    wait_results();
    ready_mode = READY_HIGH;
    settle();
    wait_idle("port drain");

    // refused while armed and running
    set_window(0, 16, 0, 64);
    arm(2, 1'b1);
    refused_accesses("armed");
    check_status("port armed");
    push_image(0, 16, 0, 64, PIXELS_RANDOM, 0, 0);
    while (pending_beats > 900)
      @(negedge clk);
    pixel_hold = 1'b1;
    wait_clk(30);
    check_status("port running");
    refused_accesses("running");
    pixel_hold = 1'b0;
    settle();
    wait_idle("port refused");
    foreach (refused_addresses[i])
      reg_check(refused_addresses[i]);

    // unlisted, read-only and write-only addresses
    for (int check = 0; check < 24; check++) begin
      logic [14:0] addr;
      case (check % 4)
        0:       addr = 15'($urandom_range(15'h3FFF, 15'h2400));
        1:       addr = 15'($urandom_range(15'h7FFF, 15'h4007));
        2:       addr = ADDR_STATUS;
        default: addr = ADDR_CONFIG;
      endcase
      if (check < 4)
        addr = check == 0 ? 15'h2400 : check == 1 ? 15'h3FFF : check == 2 ? 15'h4007 : 15'h7FFF;
      write_expect(addr, $urandom, 1'b1);
      reg_read(addr, data);
    end
    // a request held high is answered once
    hold_after_answer = 40;
    reg_write(ADDR_WIN_X, 32'h0000_0A02);
    reg_check(ADDR_WIN_X);
    write_expect(ADDR_ARM, 32'h0000_0010, 1'b0);
    hold_after_answer = 0;
    check_status("request held high");
    abort_image();
    check_status("request held high");
    reg_check(ADDR_WIN_X);

    reg_check(ADDR_ARM);
    reg_check(ADDR_ABORT);
    reg_check(ADDR_CONFIG);
    reg_check(ADDR_WIN_X);
    reg_check(ADDR_WIN_Y);
    reg_check(ADDR_ERROR);
    for (int check = 0; check < 16; check++)
      reg_check(15'($urandom_range(15'h23FF)));
    check_status("port end");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // One reset placed in one reg_clk cycle of a transfer
  task automatic reset_in_transfer(input int kind, input int offset, input bit traffic);
    bit          err;
    bit          abandoned;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [14:0] addr;
    logic [31:0] old_table;
    bit          we;
    int          choice;

    // known state
    old_value = 32'h0000_0503;
    new_value = 32'h0000_0808;
    reg_write(ADDR_WIN_X, old_value);
    addr = table_address(1, 77, 1);
    if (!clear_pending && model_idle()) begin
      reg_write(addr, $urandom);
      old_table = table_word[1][77][63:32];
    end

    if (traffic) begin
      ensure_tables(6, 2, 20, 8);
      set_window(6, 2, 20, 8);
      arm($urandom_range(3), 1'b1);
      reg_write(ADDR_WIN_X, old_value);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      push_image(6, 2, 20, 8, PIXELS_RANDOM, 40, 6);
      wait_clk($urandom_range(60, 10));
    end

    // transfer and reset
    choice = offset % 4;
    if (kind == RESET_PORT && choice == 3)
      choice = 1;
    case (choice)
      0: begin
        we = 1'b1;
        addr = ADDR_WIN_X;
      end
      1: begin
        we = 1'b0;
        addr = ADDR_WIN_X;
      end
      2: begin
        we = 1'b1;
        addr = table_address(1, 77, 1);
        new_value = $urandom;
      end
      default: begin
        we = 1'b1;
        addr = ADDR_ARM;
        new_value = 32'h0000_0013;
      end
    endcase
    fork
      reg_access(we, addr, new_value, err, rdata, abandoned);
      begin
        repeat (offset + 1) @(negedge reg_clk);
        #(1.0 + real'($urandom_range(17000)) / 1000.0);
        apply_reset(kind);
      end
    join

    // interrupted transfer
    if (kind == RESET_PORT) begin
      if (!abandoned && !err && !we && addr == ADDR_WIN_X && rdata != old_value)
        fail($sformatf("port reset at offset %0d: read of WIN_X gave %h, expected %h", offset, rdata, old_value));
      read_after_port_reset(choice, abandoned, err, old_value, new_value, old_table, offset);
    end else begin
      if (!abandoned && !err && !we && rdata != old_value && rdata != WIN_X_RESET)
        fail($sformatf("core reset at offset %0d: read of WIN_X gave %h", offset, rdata));
      read_after_core_reset(ADDR_WIN_X, WIN_X_RESET, $sformatf("reset kind %0d offset %0d", kind, offset));
      wait_clear($sformatf("reset kind %0d offset %0d", kind, offset));
      reg_check(ADDR_WIN_Y);
      reg_check(ADDR_ERROR);
      check_status($sformatf("reset kind %0d offset %0d", kind, offset));
    end

    if (traffic) begin
      ready_mode = READY_HIGH;
      settle();
    end
  endtask

  task automatic read_after_port_reset(input int choice, input bit abandoned, input bit err,
                                       input logic [31:0] old_value, input logic [31:0] new_value,
                                       input logic [31:0] old_table, input int offset);
    bit          read_err;
    bit          read_abandoned;
    logic [31:0] value;
    logic [14:0] addr;
    addr = choice == 2 ? table_address(1, 77, 1) : ADDR_WIN_X;
    reg_access(1'b0, addr, $urandom, read_err, value, read_abandoned);
    if (read_abandoned || (read_err && addr == ADDR_WIN_X)) begin
      fail($sformatf("port reset at offset %0d: first read after release refused or lost", offset));
      return;
    end
    if (read_err) begin
      if (model_idle())
        fail($sformatf("port reset at offset %0d: table read refused while idle", offset));
      return;
    end

    if (choice == 0) begin
      if (value != old_value && value != new_value)
        fail($sformatf("port reset at offset %0d: WIN_X %h, expected %h or %h", offset, value, old_value, new_value));
      else if (!abandoned && !err && value != new_value)
        fail($sformatf("port reset at offset %0d: answered WIN_X write lost", offset));
      else
        reg_write(ADDR_WIN_X, value);
    end else if (choice == 2) begin
      if (value != old_table && value != new_value)
        fail($sformatf("port reset at offset %0d: table word %h, expected %h or %h", offset, value, old_table, new_value));
      else
        reg_write(addr, value);
    end else if (value != old_value) begin
      fail($sformatf("port reset at offset %0d: WIN_X %h, expected %h", offset, value, old_value));
    end
  endtask

  task automatic test_resets();
    int          sweep;
    logic [31:0] data;
    bit          err;
    bit          abandoned;
    longint      nonzero;

    wait_clear("resets");
    ready_mode = READY_HIGH;

    // transfer length
    reg_check(ADDR_WIN_X);
    reg_check(ADDR_WIN_Y);
    reg_write(ADDR_WIN_X, 32'h0000_0305);
    sweep = transfer_cycles_max + 8;
    $display("resets: transfer takes up to %0d reg_clk cycles, sweep over %0d cycles", transfer_cycles_max, sweep);

    // every cycle of a transfer
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int offset = 0; offset < sweep; offset++)
        reset_in_transfer(kind, offset, offset % 3 == 1);

    // requests during a long core reset
    rst_n = 1'b0;
    wait_reg(4);
    write_expect(ADDR_WIN_X, 32'h0000_0404, 1'b1);
    write_expect(ADDR_ARM, 32'h0000_0011, 1'b1);
    write_expect(table_address(2, 5, 0), $urandom, 1'b1);
    reg_access(1'b0, ADDR_STATUS, $urandom, err, data, abandoned);
    if (!err || abandoned)
      fail("STATUS read during core reset not refused");
    reg_access(1'b0, ADDR_CONFIG, $urandom, err, data, abandoned);
    if (!err || abandoned)
      fail("CONFIG read during core reset not refused");
    rst_n = 1'b1;
    read_after_core_reset(ADDR_STATUS, 32'h0000_0010, "long core reset");
    wait_clear("long core reset");
    check_status("long core reset");
    reg_check(ADDR_WIN_X);

    // core reset with pixels streaming and results draining
    for (int round = 0; round < 4; round++) begin
      ensure_tables(0, 4, 8, 16);
      ready_mode = round < 2 ? READY_HIGH : READY_STALLS;
      run_image(0, 4, 8, 16, round, 1'b1, PIXELS_RANDOM, 20, 4);
      if (round % 2 == 0) begin
        while (pending_beats > 20)
          @(negedge clk);
      end else begin
        wait_beats_sent();
        wait_clk(round < 2 ? 20 : 150);
      end
      #(real'($urandom_range(9000)) / 1000.0);
      apply_reset(round == 3 ? RESET_BOTH : RESET_CORE);
      read_after_core_reset(ADDR_WIN_Y, WIN_Y_RESET, $sformatf("mid-traffic core reset %0d", round));
      wait_clear($sformatf("mid-traffic core reset %0d", round));
      ready_mode = READY_HIGH;
      wait_clk(40);
      check_status($sformatf("mid-traffic core reset %0d", round));
    end

    // port reset with pixels streaming and results draining
    for (int round = 0; round < 4; round++) begin
      ensure_tables(0, 4, 8, 16);
      ready_mode = round < 2 ? READY_HIGH : READY_STALLS;
      run_image(0, 4, 8, 16, round, 1'b1, PIXELS_RANDOM, 20, 4);
      if (round % 2 == 0) begin
        while (pending_beats > 20)
          @(negedge clk);
      end else begin
        wait_beats_sent();
        wait_clk(30);
      end
      fork
        reg_access(1'b0, ADDR_ERROR, $urandom, err, data, abandoned);
        begin
          wait_reg($urandom_range(4, 1));
          #(real'($urandom_range(17000)) / 1000.0);
          apply_reset(RESET_PORT);
        end
      join
      reg_check(ADDR_WIN_X);
      ready_mode = READY_HIGH;
      settle();
      check_status($sformatf("mid-traffic port reset %0d", round));
    end

    // accumulators cleared by a core reset
    ensure_tables(0, 16, 4, 4);
    for (int slot = 0; slot < 4; slot++) begin
      run_image(0, 16, 4, 4, slot, 1'b0, PIXELS_RANDOM, 0, 0);
      settle();
    end
    nonzero = 0;
    for (int slot = 0; slot < 4; slot++)
      for (int group = 0; group < 64; group++)
        for (int bank = 0; bank < 4; bank++)
          if (accum_sum[slot][group][bank] != 0)
            nonzero++;
    $display("resets: %0d accumulator words hold sums before the core reset", nonzero);
    for (int check = 0; check < 24; check++)
      reg_check(accum_address($urandom_range(3), $urandom_range(3), $urandom_range(23)));
    apply_reset(RESET_CORE);
    read_after_core_reset(ADDR_WIN_X, WIN_X_RESET, "clear check");
    wait_clear("clear check");
    for (int check = 0; check < 48; check++)
      reg_check(accum_address($urandom_range(3), $urandom_range(3), $urandom_range(23)));
    for (int slot = 0; slot < 4; slot++)
      drain_slot(slot);

    // table load right after a port reset
    apply_reset(RESET_PORT);
    write_table_word(0, 0, {$urandom, $urandom});
    reg_check(table_address(0, 0, 0));
    reg_check(table_address(0, 0, 1));
    check_status("resets end");
  endtask

  // ==========================================================================
  // Test: gains
  // ==========================================================================

  task automatic test_gains();
    wait_clear("gains");
    load_tables(0, 16, 0, 8, TABLE_HIGH_GAIN);
    ready_mode = READY_HIGH;

    // saturation and rounding edges
    for (int image = 0; image < 6; image++) begin
      int style;
      style = image % 3 == 0 ? PIXELS_EXTREME : image % 3 == 1 ? PIXELS_EDGES : PIXELS_RANDOM;
      run_image(0, 16, 0, 8, image % 4, 1'b1, style, 0, 0);
      settle();
    end

    // directed words: full-scale gain, both offsets
    write_table_word(0, 0, {10'h001, 10'h001, 10'h001, 10'h001, 12'hFFF, 12'h000});
    write_table_word(1, 0, {10'h3FF, 10'h3FF, 10'h3FF, 10'h3FF, 12'hFFF, 12'hFFF});
    write_table_word(2, 0, {10'h200, 10'h1FF, 10'h200, 10'h1FF, 12'h800, 12'h001});
    write_table_word(3, 0, {10'h1FF, 10'h200, 10'h1FF, 10'h200, 12'h801, 12'h200});
    set_window(0, 1, 0, 1);
    arm(0, 1'b1);
    push_beat({16'h0000, 16'h0000, 16'h0000, 16'hFFFF}, 1'b1, 1'b1, 0);
    settle();
    arm(1, 1'b1);
    push_beat({16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF}, 1'b1, 1'b1, 0);
    settle();
    arm(2, 1'b1);
    push_beat({16'h0400, 16'h0201, 16'h0FFF, 16'h0000}, 1'b1, 1'b1, 0);
    settle();

    // sums that wrap modulo 2^32
    for (int group = 0; group < 64; group++)
      for (int bank = 0; bank < 4; bank++)
        reg_write(accum_address(bank, 3, group), group % 2 == 0 ? 32'h7FFF_FFF0 + 32'(bank) : 32'hFFFF_FFF8 - 32'(bank));
    run_image(0, 16, 0, 8, 3, 1'b0, PIXELS_EXTREME, 0, 0);
    settle();
    run_image(0, 16, 0, 8, 3, 1'b1, PIXELS_EDGES, 0, 0);
    settle();
    check_status("gains end");
  endtask

  // ==========================================================================
  // Test: frames
  // ==========================================================================

  task automatic window_limits();
    logic [31:0] value;

    // WIN_X
    write_expect(ADDR_WIN_X, 32'h0000_1000, 1'b0);
    write_expect(ADDR_WIN_X, 32'h0000_010F, 1'b0);
    write_expect(ADDR_WIN_X, 32'h0000_0F01, 1'b0);
    write_expect(ADDR_WIN_X, 32'h0000_0F02, 1'b1);
    write_expect(ADDR_WIN_X, 32'h0000_1001, 1'b1);
    write_expect(ADDR_WIN_X, 32'h0000_020F, 1'b1);
    write_expect(ADDR_WIN_X, 32'h0000_0003, 1'b1);
    write_expect(ADDR_WIN_X, 32'h0000_1100, 1'b1);
    write_expect(ADDR_WIN_X, 32'h0000_1F00, 1'b1);
    reg_check(ADDR_WIN_X);
    write_expect(ADDR_WIN_X, 32'hFFFF_E0F4, 1'b1);
    write_expect(ADDR_WIN_X, 32'hFFFF_E8F4, 1'b0);
    reg_check(ADDR_WIN_X);

    // WIN_Y
    write_expect(ADDR_WIN_Y, 32'h0000_4000, 1'b0);
    write_expect(ADDR_WIN_Y, 32'h0000_013F, 1'b0);
    write_expect(ADDR_WIN_Y, 32'h0000_023F, 1'b1);
    write_expect(ADDR_WIN_Y, 32'h0000_4001, 1'b1);
    write_expect(ADDR_WIN_Y, 32'h0000_0010, 1'b1);
    write_expect(ADDR_WIN_Y, 32'h0000_4100, 1'b1);
    write_expect(ADDR_WIN_Y, 32'h0000_7F00, 1'b1);
    write_expect(ADDR_WIN_Y, 32'h0000_3F01, 1'b0);
    write_expect(ADDR_WIN_Y, 32'h0000_4101, 1'b1);
    reg_check(ADDR_WIN_Y);
    write_expect(ADDR_WIN_Y, 32'hFFFF_80C8, 1'b1);
    write_expect(ADDR_WIN_Y, 32'hFFFF_88C8, 1'b0);
    reg_check(ADDR_WIN_Y);
    reg_read(ADDR_WIN_Y, value);
  endtask

  task automatic check_errors(input string where);
    wait_beats_sent();
    wait_results();
    wait_clk(30);
    reg_check(ADDR_ERROR);
  endtask

  task automatic test_frames();
    wait_clear("frames");
    window_limits();
    load_tables(0, 16, 0, 4, TABLE_RANDOM);
    load_tables(0, 2, 60, 4, TABLE_RANDOM);
    load_tables(12, 4, 56, 8, TABLE_RANDOM);
    ready_mode = READY_HIGH;

    // window corners
    run_image(15, 1, 63, 1, 0, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();
    run_image(0, 1, 0, 1, 1, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();
    run_image(0, 16, 0, 4, 2, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();
    run_image(12, 4, 56, 8, 3, 1'b1, PIXELS_RANDOM, 0, 0);
    check_errors("proper frames");

    // beats before pix_sof, with pix_eol, are discarded
    set_window(0, 4, 0, 4);
    arm(0, 1'b1);
    for (int beat = 0; beat < 6; beat++)
      push_beat({$urandom, $urandom}, 1'b0, beat % 2 == 1, 0);
    push_image(0, 4, 0, 4, PIXELS_RANDOM, 0, 0);
    check_errors("beats before sof");

    // missing pix_eol
    arm(1, 1'b1);
    for (int line = 0; line < 4; line++)
      for (int k = 0; k < 4; k++)
        push_beat({$urandom, $urandom}, line == 0 && k == 0, k == 3 && line != 1, 0);
    check_errors("missing eol");
    reg_write(ADDR_ERROR, 32'h0000_0002);
    reg_check(ADDR_ERROR);

    // early pix_eol, then extra beats after the image
    arm(2, 1'b1);
    push_beat({$urandom, $urandom}, 1'b1, 1'b0, 0);
    push_beat({$urandom, $urandom}, 1'b0, 1'b1, 0);
    for (int line = 1; line < 4; line++)
      for (int k = 0; k < 4; k++)
        push_beat({$urandom, $urandom}, 1'b0, k == 3, 0);
    for (int beat = 0; beat < 3; beat++)
      push_beat({$urandom, $urandom}, 1'b0, 1'b1, 0);
    check_errors("early eol");

    // pix_eol on every beat
    arm(3, 1'b1);
    for (int line = 0; line < 8; line++)
      push_beat({$urandom, $urandom}, line == 0, 1'b1, 1);
    check_errors("eol on every beat");
    reg_write(ADDR_ERROR, 32'h0000_0001);
    reg_check(ADDR_ERROR);
    reg_write(ADDR_ERROR, 32'h0000_0002);
    reg_check(ADDR_ERROR);

    // pix_sof inside an image restarts it
    arm(0, 1'b1);
    for (int k = 0; k < 4; k++)
      push_beat({$urandom, $urandom}, k == 0, k == 3, 0);
    push_beat({$urandom, $urandom}, 1'b0, 1'b0, 0);
    push_image(0, 4, 0, 4, PIXELS_RANDOM, 0, 0);
    check_errors("sof inside image");
    reg_write(ADDR_ERROR, 32'h0000_0000);
    reg_check(ADDR_ERROR);
    reg_write(ADDR_ERROR, 32'h0000_0001);
    reg_check(ADDR_ERROR);

    // pix_sof on the last beat, then the rest without drain
    arm(1, 1'b0);
    for (int line = 0; line < 4; line++)
      for (int k = 0; k < 4; k++)
        push_beat({$urandom, $urandom}, (line == 0 && k == 0) || (line == 3 && k == 3), k == 3, 0);
    for (int line = 1; line < 4; line++)
      for (int k = 0; k < 4; k++)
        push_beat({$urandom, $urandom}, 1'b0, k == 3, 0);
    check_errors("sof on last beat");
    for (int group = 0; group < 10; group++)
      reg_check(accum_address(group % 4, 1, group));
    drain_slot(1);

    // both flags at once, then both cleared
    arm(2, 1'b1);
    push_beat({$urandom, $urandom}, 1'b1, 1'b1, 0);
    push_beat({$urandom, $urandom}, 1'b1, 1'b0, 0);
    push_image(0, 4, 0, 4, PIXELS_RANDOM, 0, 0);
    check_errors("both flags");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_check(ADDR_ERROR);

    // tall narrow window at the bottom edge with a short line
    set_window(0, 2, 60, 4);
    arm(3, 1'b1);
    for (int line = 0; line < 4; line++) begin
      push_beat({$urandom, $urandom}, line == 0, line == 2, 0);
      if (line != 2)
        push_beat({$urandom, $urandom}, 1'b0, 1'b1, 0);
    end
    check_errors("bottom edge");

    // Image ends that the window stage cannot foresee, a one-beat window and
    // a last line cut short by pix_eol, each followed at once by a one-beat
    // image, which must still meet the latency limits
    for (int gap = 0; gap < 3; gap++) begin
      set_window(5, 1, 2, 1);
      arm(0, 1'b1);
      set_window(9, 1, 3, 1);
      arm(1, 1'b1);
      push_beat({$urandom, $urandom}, 1'b1, 1'b1, 0);
      push_beat({$urandom, $urandom}, 1'b1, 1'b1, gap);
      settle();

      set_window(0, 4, 0, 2);
      arm(2, 1'b1);
      set_window(6, 1, 1, 1);
      arm(3, 1'b1);
      for (int k = 0; k < 4; k++)
        push_beat({$urandom, $urandom}, k == 0, k == 3, 0);
      push_beat({$urandom, $urandom}, 1'b0, 1'b1, 0);
      push_beat({$urandom, $urandom}, 1'b1, 1'b1, gap);
      check_errors("early eol before a one-beat image");
      reg_write(ADDR_ERROR, 32'h0000_0002);
    end
    check_status("frames end");
  endtask

  // ==========================================================================
  // Test: arming
  // ==========================================================================

  int  trials_ran       = 0;
  int  trials_cancelled = 0;
  real latest_ran       = -1.0e9;
  real earliest_cancel  = 1.0e9;

  // Group of the bank's site that covers a beat, -1 where that site does not exist
  function automatic int covering_group(input int bank, input int bx, input int row);
    int column;
    int site_row;
    column = (bx % 2 == bank % 2) ? bx : bx - 1;
    site_row = ((row / 4) % 2 == bank / 2) ? row / 4 : row / 4 - 1;
    if (column < 0 || site_row < 0)
      return -1;
    return (site_row / 2) * 8 + column / 2;
  endfunction

  // The model takes the trial's beat and ABORT in the order that the outcome shows
  function automatic void resolve_trial(input bit ran);
    trial_resolved = 1'b1;
    trial_ran = ran;
    if (!ran)
      model_abort();
    model_beat(trial_beat.data, trial_beat.sof, trial_beat.eol, trial_beat_cycle, trial_beat_ns);
    if (ran)
      model_abort();
  endfunction

  // A result during the trial shows that its image ran
  always @(posedge res_valid)
    if (trial_open && !trial_resolved)
      resolve_trial(1'b1);

  // The pix_sof beat of an armed 1 x 1 image is sent shift clk cycles after
  // the ABORT starts, or before it when negative. The image must either run
  // and be drained, or be cancelled and leave its slot untouched.
  task automatic abort_trial(input int shift, input int slot);
    bit          err;
    bit          abandoned;
    logic [31:0] rdata;
    real         request_ns;
    real         answer_ns;
    real         place;
    int          x0;
    int          y0;
    x0 = $urandom_range(15, 1);
    y0 = $urandom_range(15, 4);

    // known sums under the beat
    for (int bank = 0; bank < 4; bank++)
      reg_write(accum_address(bank, slot, covering_group(bank, x0, y0)), $urandom);
    set_window(x0, 1, y0, 1);
    arm(slot, 1'b1);

    // beat and ABORT
    trial_open = 1'b1;
    trial_resolved = 1'b0;
    fork
      begin
        wait_clk(shift < 0 ? -shift : 0);
        reg_access(1'b1, ADDR_ABORT, $urandom, err, rdata, abandoned);
        request_ns = host_start_ns;
        answer_ns = $realtime;
      end
      begin
        wait_clk(shift > 0 ? shift : 0);
        push_beat({$urandom, $urandom}, 1'b1, 1'b1, 0);
      end
    join
    wait_beats_sent();
    wait_clk(40);
    if (!trial_resolved)
      resolve_trial(1'b0);
    trial_open = 1'b0;

    // outcome allowed for the beat's place
    place = (trial_beat_ns - request_ns) / clk_period_ns;
    if (err || abandoned)
      fail($sformatf("abort trial %0d: ABORT refused or lost", shift));
    if (trial_ran) begin
      trials_ran++;
      if (place > latest_ran)
        latest_ran = place;
      if (trial_beat_ns > answer_ns)
        fail($sformatf("abort trial %0d: image ran from a beat taken after the ABORT answer", shift));
    end else begin
      trials_cancelled++;
      if (place < earliest_cancel)
        earliest_cancel = place;
      if (trial_beat_ns < request_ns)
        fail($sformatf("abort trial %0d: beat taken before the ABORT request was discarded", shift));
    end

    // drained to zero, or untouched
    settle();
    for (int bank = 0; bank < 4; bank++)
      reg_check(accum_address(bank, slot, covering_group(bank, x0, y0)));
  endtask

  task automatic test_arming();
    logic [31:0] data;
    wait_clear("arming");
    load_tables(0, 16, 0, 16, TABLE_RANDOM);
    ready_mode = READY_HIGH;

    // window writes while an image runs with an arm queued
    run_image(2, 3, 4, 6, 1, 1'b1, PIXELS_RANDOM, 0, 0);
    while (pending_beats > 9)
      @(negedge clk);
    pixel_hold = 1'b1;
    wait_clk(30);
    set_window(5, 2, 10, 5);
    arm(2, 1'b1);
    check_status("running with queued arm");
    set_window(0, 1, 0, 2);
    check_status("window write with queued arm");
    pixel_hold = 1'b0;
    wait_beats_sent();
    push_image(5, 2, 10, 5, PIXELS_RANDOM, 0, 0);
    settle();
    arm(0, 1'b1);
    push_image(0, 1, 0, 2, PIXELS_RANDOM, 0, 0);
    settle();

    // arm while armed is queued, a third is refused
    set_window(1, 4, 2, 4);
    arm(3, 1'b0);
    set_window(8, 3, 0, 7);
    arm(0, 1'b1);
    check_status("armed and queued");
    write_expect(ADDR_ARM, 32'h0000_0011, 1'b1);
    set_window(0, 16, 0, 16);
    write_expect(ADDR_ARM, 32'h0000_0012, 1'b1);
    check_status("third arm refused");
    push_image(1, 4, 2, 4, PIXELS_RANDOM, 0, 0);
    wait_beats_sent();
    wait_clk(30);
    check_status("queued arm promoted");
    push_image(8, 3, 0, 7, PIXELS_RANDOM, 0, 0);
    settle();

    // abort while running, drain flag clear and set
    for (int drain = 0; drain < 2; drain++) begin
      run_image(0, 8, 0, 8, 3, drain[0], PIXELS_RANDOM, 0, 0);
      while (pending_beats > 30)
        @(negedge clk);
      pixel_hold = 1'b1;
      wait_clk(8);
      abort_image();
      pixel_hold = 1'b0;
      settle();
      check_status("after abort while running");
    end

    // abort while running with an arm queued
    run_image(0, 4, 0, 4, 0, 1'b0, PIXELS_RANDOM, 0, 0);
    while (pending_beats > 6)
      @(negedge clk);
    pixel_hold = 1'b1;
    wait_clk(8);
    set_window(4, 4, 4, 4);
    arm(1, 1'b1);
    abort_image();
    pixel_hold = 1'b0;
    settle();
    check_status("abort with queued arm");
    push_image(4, 4, 4, 4, PIXELS_RANDOM, 0, 0);
    settle();

    // abort while armed cancels the arm
    set_window(0, 4, 0, 4);
    arm(2, 1'b1);
    abort_image();
    check_status("abort while armed");
    push_image(0, 4, 0, 4, PIXELS_RANDOM, 0, 0);
    settle();

    // abort with nothing armed
    abort_image();
    check_status("abort when idle");

    // arms and abort during a drain held by res_ready
    ready_mode = READY_LOW;
    set_window(0, 4, 0, 4);
    arm(1, 1'b1);
    push_image(0, 4, 0, 4, PIXELS_RANDOM, 0, 0);
    wait_beats_sent();
    wait_clk(60);
    read_status(data);
    if (!data[STATUS_DRAINING] || data[STATUS_QUEUED] || data[STATUS_IDLE] || data[9:8] != 2'd1)
      fail($sformatf("STATUS %h during the held drain, expected DRAINING of slot 1", data));
    set_window(2, 2, 2, 2);
    write_expect(ADDR_ARM, 32'h0000_0012, 1'b0);
    write_expect(ADDR_ARM, 32'h0000_0013, 1'b1);
    read_status(data);
    if (!data[STATUS_DRAINING] || !data[STATUS_QUEUED] || data[9:8] != 2'd1)
      fail($sformatf("STATUS %h during the held drain, expected DRAINING and QUEUED of slot 1", data));
    abort_image();
    read_status(data);
    if (!data[STATUS_DRAINING] || !data[STATUS_QUEUED])
      fail($sformatf("STATUS %h after abort during the drain", data));
    ready_mode = READY_HIGH;
    wait_results();
    wait_clk(30);
    check_status("after held drain");
    push_image(2, 2, 2, 2, PIXELS_RANDOM, 0, 0);
    settle();

    // exposures summed without drain, then drained by a later image
    run_image(0, 16, 0, 16, 3, 1'b0, PIXELS_RANDOM, 0, 0);
    settle();
    wait_idle("first exposure");
    for (int check = 0; check < 32; check++)
      reg_check(accum_address(check % 4, 3, $urandom_range(63)));
    run_image(3, 5, 2, 9, 3, 1'b0, PIXELS_RANDOM, 10, 3);
    settle();
    for (int check = 0; check < 16; check++)
      reg_check(accum_address(check % 4, 3, $urandom_range(63)));
    run_image(0, 2, 0, 2, 3, 1'b1, PIXELS_RANDOM, 0, 0);
    settle();

    // ABORT meeting the first beat, swept over the transfer
    for (int pass = 0; pass < 4; pass++)
      for (int shift = -2; shift <= 14; shift++)
        abort_trial(shift, (shift + 2) % 4);
    $display("arming: ABORT sweep, %0d images ran (beat up to %0.1f cycles after reg_req), %0d cancelled (beat from %0.1f cycles)",
             trials_ran, latest_ran, trials_cancelled, earliest_cancel);
    check_status("arming end");
  endtask

  // ==========================================================================
  // Test: pauses
  // ==========================================================================

  // Image whose last beat follows a pause
  task automatic paused_image(input int slot, input bit drain, input int pause);
    set_window(3, 3, 5, 3);
    arm(slot, drain);
    push_paced_image(3, 3, 5, 3, PIXELS_RANDOM, 0, 0, 0, pause);
    settle();
    if (!drain) begin
      wait_idle("paused image");
      for (int group = 0; group < 12; group++)
        for (int bank = 0; bank < 4; bank++)
          reg_check(accum_address(bank, slot, group));
    end
  endtask

  task automatic test_pauses();
    int pauses [5];
    pauses = '{1, 2, 5, 12, 20};

    // right after reset
    wait_clear("pauses");
    load_tables(0, 8, 0, 8, TABLE_RANDOM);
    ready_mode = READY_HIGH;
    paused_image(0, 1'b1, 12);

    for (int drain = 1; drain >= 0; drain--)
      foreach (pauses[i])
        paused_image(i % 4, drain[0], pauses[i]);
    for (int slot = 0; slot < 4; slot++)
      drain_slot(slot);

    // pauses before the first beat and between lines
    set_window(0, 8, 0, 8);
    arm(2, 1'b1);
    push_paced_image(0, 8, 0, 8, PIXELS_RANDOM, 8, 20, 20, 0);
    settle();

    // after a core reset
    apply_reset(RESET_CORE);
    wait_clear("pauses after reset");
    ensure_tables(3, 3, 5, 3);
    paused_image(1, 1'b1, 20);
    paused_image(1, 1'b0, 5);
    drain_slot(1);
    check_status("pauses end");
  endtask

  // ==========================================================================
  // Test: model
  // ==========================================================================

  logic [31:0]  case_config  [8];
  logic [63:0]  case_tables  [4096];
  logic [67:0]  case_beats   [4096];
  logic [127:0] case_results [64];

  function automatic bit case_file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case(input string name);
    string folder;
    int    x0;
    int    width;
    int    y0;
    int    height;
    int    slot;
    int    beats;
    int    drains_before;
    folder = {"tests/cases/", name, "/"};
    foreach (case_config[i])
      case_config[i] = 32'hFFFF_FFFF;
    foreach (case_results[i])
      case_results[i] = {4{32'hDEAD_BEEF}};

    if (!case_file_present({folder, "config.hex"}) || !case_file_present({folder, "tables.hex"})
        || !case_file_present({folder, "beats.hex"}) || !case_file_present({folder, "results.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "tables.hex"}, case_tables);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "results.hex"}, case_results);

    x0 = int'(case_config[0]);
    width = int'(case_config[1]);
    y0 = int'(case_config[2]);
    height = int'(case_config[3]);
    slot = int'(case_config[4]);
    beats = int'(case_config[6]);
    if (beats < 1 || beats > 4096 || case_config[5] != 1 || slot > 3 || width < 1 || height < 1
        || case_results[63] == {4{32'hDEAD_BEEF}}) begin
      fail($sformatf("case %s: unreadable configuration", name));
      return;
    end

    for (int row = y0; row < y0 + height; row++)
      for (int bx = x0; bx < x0 + width; bx++)
        for (int p = 0; p < 4; p++)
          write_table_word(p, row * 16 + bx, case_tables[p * 1024 + row * 16 + bx]);
    set_window(x0, width, y0, height);
    arm(slot, 1'b1);
    received_results.delete();
    drains_before = model_drains.size();
    for (int beat = 0; beat < beats; beat++)
      push_beat(case_beats[beat][63:0], case_beats[beat][64], case_beats[beat][65], 0);
    settle();

    if (received_results.size() != 64)
      fail($sformatf("case %s: %0d results, expected 64", name, received_results.size()));
    for (int group = 0; group < 64 && group < received_results.size(); group++) begin
      result_t got;
      got = received_results[group];
      if (got.sum != case_results[group] || got.group != 6'(group) || got.slot != 2'(slot) || got.last != (group == 63))
        fail($sformatf("case %s group %0d: slot %0d group %0d sum %h, reference model %h",
                       name, group, got.slot, got.group, got.sum, case_results[group]));
    end
    for (int group = 0; group < 64 && drains_before + group < model_drains.size(); group++)
      if (model_drains[drains_before + group].sum != case_results[group])
        fail($sformatf("case %s group %0d: bench scoreboard %h, reference model %h",
                       name, group, model_drains[drains_before + group].sum, case_results[group]));
    $display("model: case %s, %0d beats, %0d results compared", name, beats, received_results.size());
  endtask

  task automatic test_model();
    wait_clear("model");
    ready_mode = READY_HIGH;
    run_case("full");
    run_case("narrow_odd");
    run_case("saturate");
    run_case("single_beat");
    check_status("model end");
  endtask

  // ==========================================================================
  // Test dispatch
  // ==========================================================================

  // Each test runs in a process of its own, so that Verilator compiles it as
  // a function apart instead of one very large coroutine.
  bit test_go   = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bypass") begin
      test_bypass();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "port") begin
      test_port();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "gains") begin
      test_gains();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "frames") begin
      test_frames();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "arming") begin
      test_arming();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "pauses") begin
      test_pauses();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "model") begin
      test_model();
      test_done = 1'b1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 9.433;
    void'($urandom(seed));
    clk_high_ns = real'(longint'(clk_period_ns * 500.0)) / 1000.0;
    reg_phase_ns = real'($urandom_range(19999)) / 1000.0;
    watchdog_cycles = 3_000_000;
    ready_mode = READY_HIGH;
    core_release_cycle = -100000;
    $display("test %s seed %0d clk %0.3f ns reg_clk phase %0.3f ns lanes %0d",
             test_name, seed, clk_period_ns, reg_phase_ns, LANES);
    clocks_started = 1'b1;

    power_on_reset();
    if (!(test_name inside {"workload", "backpressure", "bypass", "port", "resets", "gains", "frames",
                            "arming", "pauses", "model"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    test_go = 1'b1;
    wait (test_done);

    // end of run
    settle();
    if (expected_results.size() != 0)
      fail($sformatf("%0d results missing at the end", expected_results.size()));
    if (pending_beats != 0)
      fail($sformatf("%0d beats never accepted", pending_beats));
    $display("%s: %0d beats, %0d results, %0d transfers, %0d latencies checked, %0d cycles",
             test_name, beats_accepted, results_taken, transfers_done, latency_checked, clk_cycle);
    finish_bench();
  end

endmodule
