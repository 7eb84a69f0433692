// ============================================================================
// chert_roi_scatter.sv : weighted lane products of each bank, carry-save
// ============================================================================

module chert_roi_scatter
  import chert_roi_pkg::*;
(
  input  logic                             root_clk,
  input  logic                             scan_en,
  input  logic                             load,
  input  logic [LANES-1:0][15:0]           corrected,
  input  logic [LANES-1:0][39:0]           weights,
  output logic [BANKS-1:0][BANK_WIDTH-1:0] sum_vector,
  output logic [BANKS-1:0][BANK_WIDTH-1:0] carry_vector
);

  // ==========================================================================
  // Partial product rows
  // ==========================================================================

  // Each weight is recoded into five radix-4 Booth digits. The rows of every
  // lane of a bank go into one carry-save tree, so that a bank needs a single
  // carry-propagate adder in the next stage.
  localparam int DIGITS = 5;
  localparam int ROWS   = LANES * DIGITS + LANES + 1;
  localparam int LEVELS = 8;

  // Rows carry their sign bit inverted, and this constant removes the offset.
  localparam logic [BANK_WIDTH-1:0] SIGN_OFFSET   = BANK_WIDTH'(LANES * 'h155_0000);
  localparam logic [BANK_WIDTH-1:0] SIGN_CONSTANT = -SIGN_OFFSET;

  function automatic int rows_at(int level);
    int count;

    count = ROWS;

    for (int step = 0; step < level; step++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + (count % 3);
      end
    end

    return count;
  endfunction

  // Negation bits of one lane, one every second column
  function automatic logic [BANK_WIDTH-1:0] spread(logic [DIGITS-1:0] bits);
    logic [BANK_WIDTH-1:0] row;

    row = '0;

    for (int digit = 0; digit < DIGITS; digit++) begin
      row[2*digit] = bits[digit];
    end

    return row;
  endfunction

  logic                             scatter_clk;
  logic [BANKS-1:0][BANK_WIDTH-1:0] tree_sum;
  logic [BANKS-1:0][BANK_WIDTH-1:0] tree_carry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic [BANK_WIDTH-1:0] rows [ROWS];

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      logic [9:0]        weight;
      logic [10:0]       extended;
      logic [16:0]       multiplicand;
      logic [DIGITS-1:0] negative;

      assign weight       = weights[lane][10*bank +: 10];
      assign extended     = {weight, 1'b0};
      assign multiplicand = {corrected[lane][15], corrected[lane]};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [16:0] partial;

        assign triplet         = extended[2*digit +: 3];
        assign one             = triplet[1] ^ triplet[0];
        assign two             = (triplet == 3'b011) | (triplet == 3'b100);
        assign negative[digit] = triplet[2] & ~(triplet[1] & triplet[0]);
        assign magnitude       = ({17{one}} & multiplicand) | ({17{two}} & {multiplicand[15:0], 1'b0});
        assign partial         = magnitude ^ {17{negative[digit]}};

        assign rows[lane*DIGITS + digit] = BANK_WIDTH'({~partial[16], partial[15:0]}) << (2 * digit);
      end

      assign rows[LANES*DIGITS + lane] = spread(negative);
    end

    assign rows[ROWS-1] = SIGN_CONSTANT;

    // Carry-save reduction, three rows into two per level
    for (genvar level = 0; level < LEVELS; level++) begin : levels
      localparam int COUNT  = rows_at(level);
      localparam int GROUPS = COUNT / 3;

      logic [BANK_WIDTH-1:0] inputs  [ROWS];
      logic [BANK_WIDTH-1:0] outputs [ROWS];

      if (level == 0) begin : first_level
        assign inputs = rows;
      end else begin : later_level
        assign inputs = levels[level-1].outputs;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : adders
        logic [BANK_WIDTH-1:0] first;
        logic [BANK_WIDTH-1:0] second;
        logic [BANK_WIDTH-1:0] third;

        assign first  = inputs[3*group];
        assign second = inputs[3*group + 1];
        assign third  = inputs[3*group + 2];

        assign outputs[2*group]     = first ^ second ^ third;
        assign outputs[2*group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : passes
        assign outputs[2*GROUPS + rest] = inputs[3*GROUPS + rest];
      end

      for (genvar unused = 2*GROUPS + COUNT % 3; unused < ROWS; unused++) begin : empty
        assign outputs[unused] = '0;
      end
    end

    assign tree_sum[bank]   = levels[LEVELS-1].outputs[0];
    assign tree_carry[bank] = levels[LEVELS-1].outputs[1];
  end

  // ==========================================================================
  // Stage P8 registers
  // ==========================================================================

  chert_roi_clock_gate scatter_gate (
    .clk_in      (root_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (scatter_clk)
  );

  always_ff @(posedge scatter_clk) begin
    sum_vector   <= tree_sum;
    carry_vector <= tree_carry;
  end

endmodule
