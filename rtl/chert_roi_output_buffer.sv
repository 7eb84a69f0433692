// ============================================================================
// chert_roi_output_buffer.sv : two-entry result buffer and advance enable
// ============================================================================

module chert_roi_output_buffer
  import chert_roi_pkg::*;
(
  input  logic                             clk,
  input  logic                             root_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Stage P11 token and drained sums
  input  logic                             write_valid,
  input  token_t                           write_token,
  input  logic [BANKS-1:0][SUM_WIDTH-1:0]  results,

  // Result port
  output logic                             res_valid,
  input  logic                             res_ready,
  output logic [127:0]                     res_sum,
  output logic [5:0]                       res_group,
  output logic [1:0]                       res_slot,
  output logic                             res_last,

  output logic                             advance,
  output logic                             empty
);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic       push;
  logic       pop;
  logic       spare_valid;
  logic       head_load;
  logic       spare_load;
  logic       head_from_spare;
  logic [1:0] occupancy_next;

  assign push  = advance & write_valid & (write_token.kind == KIND_DRAIN);
  assign pop   = res_valid & res_ready;
  assign empty = ~res_valid;

  assign head_from_spare = pop & spare_valid;
  assign head_load       = head_from_spare | (push & (~res_valid | pop));
  assign spare_load      = push & res_valid & ~(pop & ~spare_valid);

  assign occupancy_next = {1'b0, res_valid} + {1'b0, spare_valid} + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      spare_valid <= 1'b0;
      advance     <= 1'b0;
    end else begin
      res_valid   <= (occupancy_next != 2'd0);
      spare_valid <= (occupancy_next == 2'd2);

      // The pipeline moves while a result can still be pushed after this edge.
      advance <= (occupancy_next <= 2'd1);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic         head_clk;
  logic         spare_clk;
  logic [135:0] incoming;
  logic [135:0] spare;

  assign incoming = {results, write_token.word[0]};

  chert_roi_clock_gate head_gate (
    .clk_in      (root_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  chert_roi_clock_gate spare_gate (
    .clk_in      (root_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .clk_out     (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  // The head reloads from the spare entry whenever that one is full, so the
  // select is a flop and res_ready reaches only the two gate enables.
  logic [135:0] head_next;

  assign head_next = spare_valid ? spare : incoming;

  // Outputs straight from the head entry, reset so that they are never unknown
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_sum   <= '0;
      res_slot  <= '0;
      res_group <= '0;
      res_last  <= 1'b0;
    end else begin
      res_sum   <= head_next[135:8];
      res_slot  <= head_next[7:6];
      res_group <= head_next[5:0];
      res_last  <= (head_next[5:0] == 6'd63);
    end
  end

endmodule
