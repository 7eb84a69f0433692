// ============================================================================
// chert_roi_accumulator.sv : accumulate, bypass, drain and clear of a bank
// ============================================================================

module chert_roi_accumulator
  import chert_roi_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                         root_clk,
  input  logic                         scan_en,
  input  logic                         advance,

  // Stage P9 token
  input  logic                         lookup_valid,
  input  token_t                       lookup_token,

  // Stage P10 token and bank sum
  input  logic                         add_valid,
  input  token_t                       add_token,
  input  logic signed [BANK_WIDTH-1:0] bank_sum,

  // Stage P11 token
  input  logic                         write_valid,
  input  token_t                       write_token,

  // Register access
  input  logic                         access_read,
  input  logic                         access_write,
  input  logic [7:0]                   access_word,
  input  logic [SUM_WIDTH-1:0]         access_data,
  output logic [SUM_WIDTH-1:0]         read_data,

  // Drained sum
  output logic [SUM_WIDTH-1:0]         result
);

  // ==========================================================================
  // P9 lookup
  // ==========================================================================

  logic       lookup_reads;
  logic       add_writes;
  logic       write_writes;
  logic       near_hit;
  logic       far_hit;
  logic       read_enable;
  logic [7:0] read_address;

  assign lookup_reads = lookup_valid & token_reads(lookup_token, BANK);
  assign add_writes   = add_valid & token_writes(add_token, BANK);
  assign write_writes = write_valid & token_writes(write_token, BANK);

  // Compare against the two tokens ahead
  assign near_hit = add_writes & (add_token.word[BANK] == lookup_token.word[BANK]);
  assign far_hit  = write_writes & (write_token.word[BANK] == lookup_token.word[BANK]);

  // A hit issues no read, because the macro defines no result for a read
  // that meets a write of the same word on one edge.
  assign read_enable  = (advance & lookup_reads & ~near_hit & ~far_hit) | access_read;
  assign read_address = access_read ? access_word : lookup_token.word[BANK];

  logic lookup_clk;
  logic select_near;
  logic select_far;

  chert_roi_clock_gate lookup_gate (
    .clk_in      (root_clk),
    .enable      (advance & lookup_reads),
    .test_enable (scan_en),
    .clk_out     (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    select_near <= near_hit;
    select_far  <= far_hit;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic                 write_enable;
  logic [7:0]           write_address;
  logic [SUM_WIDTH-1:0] write_data;
  logic [SUM_WIDTH-1:0] macro_write_data;

  assign write_enable     = (advance & write_writes) | access_write;
  assign write_address    = access_write ? access_word : write_token.word[BANK];
  assign macro_write_data = access_write ? access_data : write_data;

  chert_roi_accum_memory memory (
    .clk           (root_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data)
  );

  // ==========================================================================
  // P10 add
  // ==========================================================================

  logic [SUM_WIDTH-1:0] history_data;
  logic [SUM_WIDTH-1:0] base;
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] sum_or_zero;

  // Newest value first
  always_comb begin
    if (select_near) begin
      base = write_data;
    end else if (select_far) begin
      base = history_data;
    end else begin
      base = read_data;
    end
  end

  assign sum         = base + SUM_WIDTH'(bank_sum);
  assign sum_or_zero = token_is_beat(add_token) ? sum : '0;

  // ==========================================================================
  // P11 write back, drained sum
  // ==========================================================================

  logic write_clk;
  logic result_clk;

  chert_roi_clock_gate write_gate (
    .clk_in      (root_clk),
    .enable      (advance & add_writes),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= sum_or_zero;
  end

  chert_roi_clock_gate result_gate (
    .clk_in      (root_clk),
    .enable      (advance & add_valid & (add_token.kind == KIND_DRAIN)),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= base;
  end

  // ==========================================================================
  // Write history
  // ==========================================================================

  logic history_clk;

  chert_roi_clock_gate history_gate (
    .clk_in      (root_clk),
    .enable      (advance & write_writes),
    .test_enable (scan_en),
    .clk_out     (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_data <= write_data;
  end

endmodule
