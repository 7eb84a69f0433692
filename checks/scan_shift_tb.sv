// ============================================================================
// scan_shift_tb.sv : shift bench for the scan chains of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  `include "chain_setup.svh"

  localparam real HALF_PERIOD  = 20.0;
  localparam int  CHAINS       = 8;
  localparam int  FLUSH        = LONGEST + 4;
  localparam int  PATTERN      = 33;
  localparam int  CYCLES       = FLUSH + LONGEST + PATTERN + 8;
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pix_valid;
  wire          pix_ready;
  logic [63:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  wire          res_valid;
  logic         res_ready;
  wire  [127:0] res_sum;
  wire  [5:0]   res_group;
  wire  [1:0]   res_slot;
  wire          res_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [14:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  chert_roi dut (
    `include "dut_ports.svh"
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Zeros to flush, a marker, alternating bits, then the chain number twice
  function automatic logic pattern_bit(input int chain, input int index);
    int offset;
    offset = index - FLUSH;
    if (offset < 0) begin
      return 1'b0;
    end else if (offset == 0) begin
      return 1'b1;
    end else if (offset <= 16) begin
      return offset[0];
    end else if (offset <= 32) begin
      return chain[7 - ((offset - 17) % 8)];
    end
    return 1'b0;
  endfunction

  logic samples [CHAINS][CYCLES];

  // ==========================================================================
  // Memory enables
  // ==========================================================================

  logic   checking;
  integer enable_errors;

  task automatic check_enable(input logic value, input string name);
    if (checking && (scan_en === 1'b1) && (value !== 1'b0)) begin
      enable_errors = enable_errors + 1;
      if (enable_errors <= REPORT_LIMIT) begin
        $display("SCAN enable %s = %b while scan_en is high at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  `include "memory_enables.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both clocks run in phase at the tester's shift rate. Inputs change on
  // the falling edge and outputs are sampled there.
  initial begin
    checking      = 1'b0;
    enable_errors = 0;
    clk           = 1'b0;
    reg_clk       = 1'b0;
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;
    pix_valid     = 1'b0;
    pix_data      = '0;
    pix_sof       = 1'b0;
    pix_eol       = 1'b0;
    res_ready     = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;

    #1.0;
    checking = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD - 1.0);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(HALF_PERIOD);
      clk     = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        samples[chain][cycle] = scan_out[chain];
        scan_in[chain]        = pattern_bit(chain, cycle + 1);
      end
      #1.0;
    end

    // ========================================================================
    // Results
    // ========================================================================

    // The marker gives the length, every later sample must follow the pattern.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;

      length = -1;
      for (int cycle = FLUSH; cycle < CYCLES && length < 0; cycle++) begin
        if (samples[chain][cycle] === 1'b1) begin
          length = cycle - FLUSH + 1;
        end
      end

      errors = 0;
      if (length > 0) begin
        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
          if (samples[chain][cycle] !== pattern_bit(chain, cycle - length + 1)) begin
            errors = errors + 1;
          end
        end
      end
      $display("SCAN chain %0d length %0d errors %0d", chain, length, errors);
    end

    $display("SCAN enable_errors %0d", enable_errors);
    $display("SCAN END");
    $finish;
  end

endmodule
