// ============================================================================
// chert_roi_input_buffer.sv : two-entry skid buffer on the pixel port
// ============================================================================

module chert_roi_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        accept_allowed,
  input  logic [1:0]  tail_beats,
  input  logic        head_counted,
  input  logic        next_tail,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_sof,
  output logic        head_eol,
  output logic        next_valid,
  output logic        next_sof,
  output logic        next_eol
);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       push;
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count_worst;

  assign push       = pix_valid & pix_ready;
  assign head_valid = (count != 2'd0);

  // Ready assumes a push in this cycle, so that pix_valid stays out of its D
  // input.
  assign count_worst = count + {1'b0, pix_ready} - {1'b0, pop};

  // Beats after the tail of the image wait until its drain has been issued
  logic [1:0] uncounted;
  logic       tail_held;

  assign uncounted = count_worst - {1'b0, head_counted};
  assign tail_held = (tail_beats != 2'd0) & (uncounted >= tail_beats);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      pix_ready     <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};

      if (push) begin
        write_pointer <= ~write_pointer;
      end

      if (pop) begin
        read_pointer <= ~read_pointer;
      end

      pix_ready <= accept_allowed & ~tail_held & ~next_tail & (count_worst <= 2'd1);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [65:0] entry [2];

  for (genvar index = 0; index < 2; index++) begin : entries
    logic        entry_clk;
    logic [65:0] value;

    chert_roi_clock_gate entry_gate (
      .clk_in      (clk),
      .enable      (push & (write_pointer == index[0])),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {pix_eol, pix_sof, pix_data};
    end

    assign entry[index] = value;
  end

  // Head of queue
  assign head_data = entry[read_pointer][63:0];
  assign head_sof  = entry[read_pointer][64];
  assign head_eol  = entry[read_pointer][65];

  // ==========================================================================
  // Next uncounted beat
  // ==========================================================================

  // The first beat whose place in its image the window stage has not yet
  // counted, once this cycle's pop is done. Where pix_ready can rise at the
  // next edge, that is the beat on the port while pix_ready is high, or else
  // the one buffered beat that stays. The window stage tells from its flags
  // whether it ends a drained image (next_tail), since an early pix_eol or a
  // window of one beat ends an image that no counter foresees. Only
  // pix_valid, pix_sof and pix_eol reach the pix_ready flop this way.
  logic [1:0]  remaining;
  logic [65:0] staying;

  assign remaining = count - {1'b0, pop};
  assign staying   = entry[read_pointer ^ pop];

  always_comb begin
    if (pix_ready) begin
      next_valid = pix_valid;
      next_sof   = pix_sof;
      next_eol   = pix_eol;
    end else begin
      next_valid = (remaining == 2'd1) & ~head_counted;
      next_sof   = staying[64];
      next_eol   = staying[65];
    end
  end

endmodule
