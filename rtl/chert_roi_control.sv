// ============================================================================
// chert_roi_control.sv : register decode, window registers and root enables
// ============================================================================

module chert_roi_control
  import chert_roi_pkg::*;
(
  input  logic                            clk,
  input  logic                            access_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Register port, core side
  input  logic                            access_valid,
  input  logic                            access_write,
  input  logic [14:0]                     access_addr,
  input  logic [31:0]                     access_wdata,
  input  logic                            access_pending,
  output logic                            access_done,
  output logic                            access_error,
  output logic [31:0]                     access_rdata,

  // Window
  input  logic                            armed,
  input  logic                            running,
  input  logic                            draining,
  input  logic                            clearing,
  input  logic                            queued,
  input  logic [1:0]                      slot,
  input  logic                            sof_error,
  input  logic                            eol_error,
  output logic                            arm_request,
  output logic [3:0]                      arm_x0,
  output logic [4:0]                      arm_width,
  output logic [5:0]                      arm_y0,
  output logic [6:0]                      arm_height,
  output logic [1:0]                      arm_slot,
  output logic                            arm_drain,
  output logic                            abort_request,

  // Table access
  output logic [PIXELS-1:0]               table_enable,
  output logic                            table_write,
  output logic [9:0]                      table_address,
  output logic [63:0]                     table_data,
  output logic [63:0]                     table_mask,
  output logic                            table_capture,
  input  logic [PIXELS-1:0][63:0]         table_words,

  // Accumulator access
  output logic [BANKS-1:0]                accum_read,
  output logic [BANKS-1:0]                accum_write,
  output logic [7:0]                      accum_word,
  output logic [SUM_WIDTH-1:0]            accum_data,
  input  logic [BANKS-1:0][SUM_WIDTH-1:0] accum_words,

  // Root clock gate enables
  input  logic                            token_issue,
  input  logic                            pixel_busy,
  input  logic                            accum_busy,
  output logic                            pixel_enable,
  output logic                            accum_enable,
  output logic                            access_enable
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [14:0] ADDRESS_WIN_X  = 15'h4000;
  localparam logic [14:0] ADDRESS_WIN_Y  = 15'h4001;
  localparam logic [14:0] ADDRESS_ARM    = 15'h4002;
  localparam logic [14:0] ADDRESS_ABORT  = 15'h4003;
  localparam logic [14:0] ADDRESS_STATUS = 15'h4004;
  localparam logic [14:0] ADDRESS_ERROR  = 15'h4005;
  localparam logic [14:0] ADDRESS_CONFIG = 15'h4006;

  logic select_table;
  logic select_accum;
  logic select_memory;
  logic select_win_x;
  logic select_win_y;
  logic select_arm;
  logic select_abort;
  logic select_status;
  logic select_error;
  logic select_config;
  logic select_known;

  assign select_table  = (access_addr[14:13] == 2'b00);
  assign select_accum  = (access_addr[14:10] == 5'b01000);
  assign select_memory = select_table | select_accum;
  assign select_win_x  = (access_addr == ADDRESS_WIN_X);
  assign select_win_y  = (access_addr == ADDRESS_WIN_Y);
  assign select_arm    = (access_addr == ADDRESS_ARM);
  assign select_abort  = (access_addr == ADDRESS_ABORT);
  assign select_status = (access_addr == ADDRESS_STATUS);
  assign select_error  = (access_addr == ADDRESS_ERROR);
  assign select_config = (access_addr == ADDRESS_CONFIG);

  assign select_known = select_memory | select_win_x | select_win_y | select_arm
                      | select_abort | select_status | select_error | select_config;

  // ==========================================================================
  // Status
  // ==========================================================================

  logic        idle;
  logic [31:0] status_word;

  assign idle = ~armed & ~running & ~draining & ~clearing & ~queued & ~accum_busy;

  always_comb begin
    status_word      = '0;
    status_word[0]   = idle;
    status_word[1]   = armed;
    status_word[2]   = running;
    status_word[3]   = draining;
    status_word[4]   = clearing;
    status_word[5]   = queued;
    status_word[9:8] = slot;
  end

  // ==========================================================================
  // Refusals
  // ==========================================================================

  logic [3:0] write_x0;
  logic [4:0] write_width;
  logic [5:0] write_y0;
  logic [6:0] write_height;
  logic       win_x_bad;
  logic       win_y_bad;
  logic       refuse;

  assign write_x0     = access_wdata[3:0];
  assign write_width  = access_wdata[12:8];
  assign write_y0     = access_wdata[5:0];
  assign write_height = access_wdata[14:8];

  assign win_x_bad = (write_width == 5'd0) | ({1'b0, write_x0} + {1'b0, write_width} > 6'd16);
  assign win_y_bad = (write_height == 7'd0) | ({1'b0, write_y0} + {1'b0, write_height} > 8'd64);

  always_comb begin
    refuse = ~select_known;

    if (select_memory & ~idle) begin
      refuse = 1'b1;
    end

    if (access_write & (select_status | select_config)) begin
      refuse = 1'b1;
    end

    if (access_write & select_win_x & win_x_bad) begin
      refuse = 1'b1;
    end

    if (access_write & select_win_y & win_y_bad) begin
      refuse = 1'b1;
    end

    if (access_write & select_arm & queued) begin
      refuse = 1'b1;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The root gates open one cycle after access_pending, so the registers of
  // this sequence load from the second cycle on.
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_MACRO,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          memory_table;
  logic          memory_accum;
  logic          memory_write;
  logic [1:0]    memory_unit;
  logic          memory_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ACCESS_IDLE;
      memory_table <= 1'b0;
      memory_accum <= 1'b0;
      memory_write <= 1'b0;
      memory_unit  <= 2'd0;
      memory_half  <= 1'b0;
      access_error <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          access_error <= refuse;
          memory_table <= select_table & ~refuse;
          memory_accum <= select_accum & ~refuse;
          memory_write <= access_write;
          memory_unit  <= select_table ? access_addr[12:11] : access_addr[9:8];
          memory_half  <= access_addr[0];

          if (select_memory & ~refuse) begin
            state <= ACCESS_MACRO;
          end else begin
            state <= ACCESS_DONE;
          end
        end

        ACCESS_MACRO: begin
          if (memory_write) begin
            state <= ACCESS_DONE;
          end else begin
            state <= ACCESS_READ;
          end
        end

        ACCESS_READ: begin
          if (memory_table) begin
            state <= ACCESS_CAPTURE;
          end else begin
            state <= ACCESS_DONE;
          end
        end

        ACCESS_CAPTURE: begin
          state <= ACCESS_DONE;
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign access_done = (state == ACCESS_DONE);

  // Register writes and commands take effect at the end of decode
  logic accept_write;

  assign accept_write  = (state == ACCESS_DECODE) & access_write & ~refuse;
  assign arm_request   = accept_write & select_arm;
  assign abort_request = accept_write & select_abort;

  // ==========================================================================
  // Macro access
  // ==========================================================================

  logic        address_clk;
  logic [9:0]  memory_address;
  logic [31:0] memory_data;

  chert_roi_clock_gate address_gate (
    .clk_in      (access_clk),
    .enable      (state == ACCESS_DECODE),
    .test_enable (scan_en),
    .clk_out     (address_clk)
  );

  always_ff @(posedge address_clk) begin
    memory_address <= select_table ? access_addr[10:1] : {2'b00, access_addr[7:0]};
    memory_data    <= access_wdata;
  end

  for (genvar unit = 0; unit < 4; unit++) begin : units
    logic selected;

    assign selected = (state == ACCESS_MACRO) & (memory_unit == unit[1:0]);

    assign table_enable[unit] = selected & memory_table;
    assign accum_read[unit]   = selected & memory_accum & ~memory_write;
    assign accum_write[unit]  = selected & memory_accum & memory_write;
  end

  assign table_write   = memory_write;
  assign table_address = memory_address;
  assign table_data    = {memory_data, memory_data};
  assign table_mask    = memory_half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  assign table_capture = (state == ACCESS_READ) & memory_table;
  assign accum_word    = memory_address[7:0];
  assign accum_data    = memory_data;

  // ==========================================================================
  // Window registers
  // ==========================================================================

  logic [3:0] win_x0;
  logic [4:0] win_width;
  logic [5:0] win_y0;
  logic [6:0] win_height;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_x0     <= 4'd0;
      win_width  <= 5'd16;
      win_y0     <= 6'd0;
      win_height <= 7'd64;
    end else begin
      if (accept_write & select_win_x) begin
        win_x0    <= write_x0;
        win_width <= write_width;
      end

      if (accept_write & select_win_y) begin
        win_y0     <= write_y0;
        win_height <= write_height;
      end
    end
  end

  assign arm_x0     = win_x0;
  assign arm_width  = win_width;
  assign arm_y0     = win_y0;
  assign arm_height = win_height;
  assign arm_slot   = access_wdata[1:0];
  assign arm_drain  = access_wdata[4];

  // ==========================================================================
  // Error flags
  // ==========================================================================

  logic sof_flag;
  logic eol_flag;
  logic clear_sof;
  logic clear_eol;

  assign clear_sof = accept_write & select_error & access_wdata[0];
  assign clear_eol = accept_write & select_error & access_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_flag <= 1'b0;
      eol_flag <= 1'b0;
    end else begin
      sof_flag <= sof_error | (sof_flag & ~clear_sof);
      eol_flag <= eol_error | (eol_flag & ~clear_eol);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_word;
  logic [63:0] table_entry;
  logic [31:0] table_word;
  logic        read_clk;
  logic        read_load;

  always_comb begin
    register_word = '0;

    if (select_win_x) begin
      register_word[3:0]  = win_x0;
      register_word[12:8] = win_width;
    end

    if (select_win_y) begin
      register_word[5:0]  = win_y0;
      register_word[14:8] = win_height;
    end

    if (select_status) begin
      register_word = status_word;
    end

    if (select_error) begin
      register_word[0] = sof_flag;
      register_word[1] = eol_flag;
    end

    if (select_config) begin
      register_word[2:0] = 3'(LANES);
    end

    if (access_write | refuse) begin
      register_word = '0;
    end
  end

  assign table_entry = table_words[memory_unit];
  assign table_word  = memory_half ? table_entry[63:32] : table_entry[31:0];
  assign read_load   = (state == ACCESS_DECODE) | ((state == ACCESS_READ) & memory_accum) | (state == ACCESS_CAPTURE);

  chert_roi_clock_gate read_gate (
    .clk_in      (access_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (state)
      ACCESS_READ:    access_rdata <= accum_words[memory_unit];
      ACCESS_CAPTURE: access_rdata <= table_word;
      default:        access_rdata <= register_word;
    endcase
  end

  // ==========================================================================
  // Root clock gate enables
  // ==========================================================================

  // The gates stay open during reset, so that registers behind them take
  // their reset even when it is held from power-up without an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_enable  <= 1'b1;
      accum_enable  <= 1'b1;
      access_enable <= 1'b1;
    end else begin
      pixel_enable  <= token_issue | pixel_busy | running | draining | clearing | access_pending;
      accum_enable  <= token_issue | accum_busy | running | draining | clearing | access_pending;
      access_enable <= access_pending;
    end
  end

endmodule
