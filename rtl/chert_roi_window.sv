// ============================================================================
// chert_roi_window.sv : image framing, drain and clear token issue
// ============================================================================

module chert_roi_window
  import chert_roi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // Input buffer head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_sof,
  input  logic        head_eol,
  output logic        head_pop,
  output logic        accept_allowed,
  output logic [1:0]  tail_beats,
  output logic        head_counted,
  input  logic        next_valid,
  input  logic        next_sof,
  input  logic        next_eol,
  output logic        next_tail,

  // Arm and abort from control
  input  logic        arm_request,
  input  logic [3:0]  arm_x0,
  input  logic [4:0]  arm_width,
  input  logic [5:0]  arm_y0,
  input  logic [6:0]  arm_height,
  input  logic [1:0]  arm_slot,
  input  logic        arm_drain,
  input  logic        abort_request,

  // Status
  output logic        armed,
  output logic        running,
  output logic        draining,
  output logic        clearing,
  output logic        queued,
  output logic [1:0]  slot,
  output logic        sof_error,
  output logic        eol_error,
  output logic        token_issue,

  // Stage P1 register
  output logic        window_valid,
  output token_t      window_token,
  output logic [9:0]  table_address,
  output logic [63:0] window_pixels
);

  // ==========================================================================
  // Image state
  // ==========================================================================

  typedef enum logic [1:0] {
    IMAGE_IDLE,
    IMAGE_ARMED,
    IMAGE_RUNNING,
    IMAGE_DRAINING
  } image_state_t;

  typedef struct packed {
    logic [3:0] x0;
    logic [4:0] width;
    logic [5:0] y0;
    logic [6:0] height;
    logic [1:0] slot;
    logic       drain;
  } arm_t;

  image_state_t state;
  image_state_t state_next;
  arm_t         current;
  arm_t         queued_arm;
  arm_t         requested_arm;
  logic         queued_valid;
  logic [7:0]   clear_count;
  logic [3:0]   beat_count;
  logic [5:0]   line_count;
  logic [5:0]   drain_count;
  logic [1:0]   part_count;

  assign requested_arm = {arm_x0, arm_width, arm_y0, arm_height, arm_slot, arm_drain};

  // ==========================================================================
  // Position of the head beat
  // ==========================================================================

  logic [3:0] beat_index;
  logic [5:0] line_index;
  logic [3:0] column;
  logic [5:0] row;
  logic [3:0] cell_row;
  logic       width_end;
  logic       line_end;
  logic       image_end;

  assign beat_index = head_sof ? 4'd0 : beat_count;
  assign line_index = head_sof ? 6'd0 : line_count;
  assign column     = current.x0 + beat_index;
  assign row        = current.y0 + line_index;
  assign cell_row   = row[5:2];
  assign width_end  = ({1'b0, beat_index} == current.width - 5'd1);
  assign line_end   = head_eol | width_end;
  assign image_end  = line_end & ({1'b0, line_index} == current.height - 7'd1);

  // Covering site of each bank
  logic [BANKS-1:0][7:0] beat_word;
  logic [BANKS-1:0]      beat_bank_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : sites
    logic [3:0] site_column;
    logic [3:0] site_row;
    logic       column_exists;
    logic       row_exists;

    assign site_column   = (column[0] == bank[0]) ? column : column - 4'd1;
    assign site_row      = (cell_row[0] == bank[1]) ? cell_row : cell_row - 4'd1;
    assign column_exists = (column[0] == bank[0]) | (column != 4'd0);
    assign row_exists    = (cell_row[0] == bank[1]) | (cell_row != 4'd0);

    assign beat_word[bank]       = {current.slot, site_row[3:1], site_column[3:1]};
    assign beat_bank_valid[bank] = column_exists & row_exists;
  end

  // ==========================================================================
  // Token choice
  // ==========================================================================

  logic continuing;
  logic belongs;
  logic abort_now;
  logic issue_clear;
  logic issue_drain;
  logic issue_beat;
  logic discard;
  logic have_token;
  logic beat_start;
  logic drain_end;
  logic clear_end;

  assign continuing  = (part_count != 2'd0);
  assign belongs     = (state == IMAGE_RUNNING) | ((state == IMAGE_ARMED) & head_sof);
  assign abort_now   = abort_request & ((state == IMAGE_ARMED) | (state == IMAGE_RUNNING));

  assign issue_clear = ~continuing & clearing;
  assign issue_drain = ~continuing & ~clearing & (state == IMAGE_DRAINING);
  assign issue_beat  = ~continuing & ~clearing & head_valid & belongs & ~abort_now;
  assign discard     = ~continuing & ~clearing & head_valid & ~belongs & (state != IMAGE_DRAINING);

  assign have_token  = continuing | issue_clear | issue_drain | issue_beat;
  assign token_issue = advance & have_token;
  assign beat_start  = advance & issue_beat;
  assign drain_end   = advance & issue_drain & (drain_count == 6'd63);
  assign clear_end   = advance & issue_clear & (clear_count == 8'd255);

  // Head leaves with the last token of its beat
  logic last_part;

  if (PARTS == 1) begin : single_part
    assign last_part = 1'b1;
  end else begin : several_parts
    assign last_part = (continuing & (part_count == 2'(PARTS - 1)));
  end

  assign head_pop = (advance & (continuing | issue_beat) & last_part) | discard;

  // ==========================================================================
  // Image state update
  // ==========================================================================

  logic current_free;
  logic current_drain;

  assign current_drain = current.drain;

  always_comb begin
    state_next = state;

    case (state)
      IMAGE_ARMED: begin
        if (abort_now) begin
          state_next = IMAGE_IDLE;
        end else if (beat_start) begin
          if (!image_end) begin
            state_next = IMAGE_RUNNING;
          end else if (current_drain) begin
            state_next = IMAGE_DRAINING;
          end else begin
            state_next = IMAGE_IDLE;
          end
        end
      end

      IMAGE_RUNNING: begin
        if (abort_now) begin
          state_next = IMAGE_DRAINING;
        end else if (beat_start & image_end & current_drain) begin
          state_next = IMAGE_DRAINING;
        end else if (beat_start & image_end) begin
          state_next = IMAGE_IDLE;
        end
      end

      IMAGE_DRAINING: begin
        if (drain_end) begin
          state_next = IMAGE_IDLE;
        end
      end

      default: begin
        state_next = IMAGE_IDLE;
      end
    endcase
  end

  assign current_free = (state_next == IMAGE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IMAGE_IDLE;
      current      <= '0;
      queued_arm   <= '0;
      queued_valid <= 1'b0;
    end else begin
      if (current_free & queued_valid) begin
        state        <= IMAGE_ARMED;
        current      <= queued_arm;
        queued_arm   <= requested_arm;
        queued_valid <= arm_request;
      end else if (current_free & arm_request) begin
        state   <= IMAGE_ARMED;
        current <= requested_arm;
      end else begin
        state <= state_next;

        if (arm_request) begin
          queued_arm   <= requested_arm;
          queued_valid <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [3:0] beat_next;
  logic [5:0] line_next;
  logic [1:0] part_next_count;

  always_comb begin
    beat_next       = beat_count;
    line_next       = line_count;
    part_next_count = part_count;

    if (beat_start) begin
      beat_next = line_end ? 4'd0 : beat_index + 4'd1;
      line_next = line_end ? line_index + 6'd1 : line_index;
    end

    if (advance & (continuing | issue_beat)) begin
      part_next_count = last_part ? 2'd0 : part_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= 8'd0;
      beat_count  <= 4'd0;
      line_count  <= 6'd0;
      drain_count <= 6'd0;
      part_count  <= 2'd0;
    end else begin
      if (advance & issue_clear) begin
        clear_count <= clear_count + 8'd1;
      end

      if (clear_end) begin
        clearing <= 1'b0;
      end

      if (advance & issue_drain) begin
        drain_count <= drain_count + 6'd1;
      end

      beat_count <= beat_next;
      line_count <= line_next;
      part_count <= part_next_count;
    end
  end

  // ==========================================================================
  // Status and errors
  // ==========================================================================

  assign armed     = (state == IMAGE_ARMED);
  assign running   = (state == IMAGE_RUNNING);
  assign draining  = (state == IMAGE_DRAINING);
  assign queued    = queued_valid;
  assign slot      = (state == IMAGE_IDLE) ? 2'd0 : current.slot;
  assign sof_error = beat_start & (state == IMAGE_RUNNING) & head_sof;
  assign eol_error = beat_start & (head_eol != width_end);

  // Beats wait in the buffer during a drain or the clear. The port opens
  // one edge before the last drain token, so that the next image's first
  // beat is issued right behind it.
  logic drain_last_next;

  assign drain_last_next = ((drain_count + {5'd0, advance & issue_drain}) == 6'd63);
  assign accept_allowed  = ~(clearing & ~clear_end) & ((state_next != IMAGE_DRAINING) | drain_last_next);

  // ==========================================================================
  // Image tail
  // ==========================================================================

  // When the last beats of an image with drain are already in the buffer,
  // the port stops one cycle early. Otherwise the first beat of the next
  // image would be accepted and then wait out the whole drain.
  logic last_line_next;
  logic one_left;
  logic two_left;

  assign last_line_next = ({1'b0, line_next} == current.height - 7'd1);

  assign one_left = last_line_next & ({1'b0, beat_next} == current.width - 5'd1);
  assign two_left = (last_line_next & ({1'b0, beat_next} == current.width - 5'd2))
                  | (({1'b0, line_next} == current.height - 7'd2) & (current.width == 5'd1));

  always_comb begin
    tail_beats = 2'd0;

    if ((state_next == IMAGE_RUNNING) & current_drain & one_left) begin
      tail_beats = 2'd1;
    end

    if ((state_next == IMAGE_RUNNING) & current_drain & two_left) begin
      tail_beats = 2'd2;
    end
  end

  assign head_counted = (part_next_count != 2'd0);

  // The next uncounted beat (input buffer) is placed from the counters as
  // they stand after this cycle: in the current image while it runs, else
  // as the first beat of the image that is armed next, which only a beat
  // with pix_sof starts. Where that beat ends an image with drain, by its
  // pix_eol or by the window's width, the port closes behind it, so that no
  // beat of the following image is accepted ahead of the drain.
  logic ahead_current;
  logic ahead_valid;
  logic ahead_running;
  arm_t ahead;
  logic ahead_tail_sof;
  logic ahead_tail_within;

  assign ahead_current = (state_next == IMAGE_RUNNING) | (state_next == IMAGE_ARMED);
  assign ahead_running = (state_next == IMAGE_RUNNING);
  assign ahead_valid   = ahead_current | queued_valid | arm_request;

  always_comb begin
    if (ahead_current) begin
      ahead = current;
    end else if (arm_request & (state_next != IMAGE_IDLE)) begin
      ahead = requested_arm;
    end else if (queued_valid) begin
      ahead = queued_arm;
    end else begin
      ahead = requested_arm;
    end
  end

  // A beat with pix_sof is beat 0 of line 0, any other continues the
  // running image at the counters' next place
  assign ahead_tail_sof    = ahead_valid & ahead.drain & (ahead.height == 7'd1);
  assign ahead_tail_within = ahead_running & ahead.drain
                           & ({1'b0, line_next} == ahead.height - 7'd1);

  always_comb begin
    if (next_sof) begin
      next_tail = next_valid & ahead_tail_sof & (next_eol | (ahead.width == 5'd1));
    end else begin
      next_tail = next_valid & ahead_tail_within
                & (next_eol | ({1'b0, beat_next} == ahead.width - 5'd1));
    end
  end

  // ==========================================================================
  // Stage P1 register
  // ==========================================================================

  token_t     token_next;
  logic [1:0] part_next;
  logic [7:0] drain_word;

  assign drain_word = {current.slot, drain_count};

  always_comb begin
    token_next = '0;

    if (issue_clear) begin
      token_next.kind       = KIND_CLEAR;
      token_next.bank_valid = '1;
      token_next.word       = {BANKS{clear_count}};
    end else if (issue_drain) begin
      token_next.kind       = KIND_DRAIN;
      token_next.bank_valid = '1;
      token_next.word       = {BANKS{drain_word}};
    end else begin
      token_next.kind       = KIND_BEAT;
      token_next.bank_valid = beat_bank_valid;
      token_next.word       = beat_word;
    end
  end

  assign part_next = continuing ? part_count : 2'd0;

  // This gate hangs off the core clock, not the pixel root gate, because the
  // first beat of an image loads here in the cycle after it is accepted,
  // before a registered root enable could open. Later parts of a beat keep
  // the fields loaded with its first part.
  logic window_clk;

  chert_roi_clock_gate window_gate (
    .clk_in      (clk),
    .enable      (token_issue & ~continuing),
    .test_enable (scan_en),
    .clk_out     (window_clk)
  );

  logic [1:0] window_part;
  token_t     window_fields;

  always_ff @(posedge window_clk) begin
    window_fields <= token_next;
    table_address <= {row, column};
    window_pixels <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_part  <= 2'd0;
    end else if (advance) begin
      window_valid <= have_token;
      window_part  <= part_next;
    end
  end

  always_comb begin
    window_token      = window_fields;
    window_token.part = window_part;
  end

endmodule
