// ============================================================================
// four_state_tb.sv : random traffic, unknown check on control outputs
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF     = 4.7165;
  localparam real REG_CLK_HALF = 10.0;
  localparam int  CYCLES       = 6000;
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_sum;
  logic [5:0]   res_group;
  logic [1:0]   res_slot;
  logic         res_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [14:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  chert_roi dut (.*);

  // ==========================================================================
  // State of the run
  // ==========================================================================

  integer seed;
  logic   checking;
  logic   port_reset_active;
  logic   finished;
  integer core_edges;
  integer port_edges;
  integer unknown_samples;
  integer results;
  integer last_results;
  integer beats;
  integer answered;
  integer refused;
  integer unanswered;
  integer frame_width;
  integer frame_height;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    checking          = 1'b0;
    port_reset_active = 1'b0;
    finished          = 1'b0;
    core_edges        = 0;
    port_edges        = 0;
    unknown_samples   = 0;
    results           = 0;
    last_results      = 0;
    beats             = 0;
    answered          = 0;
    refused           = 0;
    unanswered        = 0;
    frame_width       = 16;
    frame_height      = 64;
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  function automatic bit is_unknown(input logic value);
    return (value !== 1'b0) && (value !== 1'b1);
  endfunction

  task automatic report_unknown(input string name, input logic value);
    if (is_unknown(value)) begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Samples are taken in the time step of the rising edge, before it.
  task automatic check_core_outputs;
    if (checking) begin
      core_edges = core_edges + 1;
      report_unknown("pix_ready", pix_ready);
      report_unknown("res_valid", res_valid);
      report_unknown("res_last", res_last);
    end
  endtask

  task automatic check_port_outputs;
    if (checking) begin
      port_edges = port_edges + 1;
      report_unknown("reg_ack", reg_ack);
      report_unknown("reg_err", reg_err);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      check_core_outputs();
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // The register clock starts out of phase with the core clock.
  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever begin
      #(REG_CLK_HALF);
      check_port_outputs();
      reg_clk = 1'b1;
      #(REG_CLK_HALF);
      reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'd0;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    #1.0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    #100.0;
    rst_n = 1'b1;

    #37.0;
    reg_rst_n = 1'b1;

    @(posedge clk);
    checking = 1'b1;

    // Core reset alone in mid-traffic
    repeat (CYCLES / 2) @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    #80.0;
    rst_n = 1'b1;

    // Port reset alone in mid-traffic
    repeat (CYCLES / 4) @(posedge clk);
    #3.0;
    port_reset_active = 1'b1;
    reg_rst_n         = 1'b0;
    #80.0;
    reg_rst_n         = 1'b1;
    port_reset_active = 1'b0;

    // Both resets together
    repeat (CYCLES / 8) @(posedge clk);
    #1.5;
    port_reset_active = 1'b1;
    rst_n             = 1'b0;
    reg_rst_n         = 1'b0;
    #70.0;
    reg_rst_n         = 1'b1;
    port_reset_active = 1'b0;
    #20.0;
    rst_n             = 1'b1;

    repeat (CYCLES / 8) @(posedge clk);
    finished = 1'b1;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  task automatic transfer(input logic write, input logic [14:0] address, input logic [31:0] data);
    integer wait_cycles;

    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;

    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles = wait_cycles + 1;
    end while ((reg_ack !== 1'b1) && (wait_cycles < 64) && !port_reset_active);

    if (reg_ack === 1'b1) begin
      answered = answered + 1;
      if (reg_err === 1'b1) begin
        refused = refused + 1;
      end
    end else if (!port_reset_active) begin
      unanswered = unanswered + 1;
    end

    #1.0;
    reg_req = 1'b0;
    reg_we  = $random(seed);
  endtask

  initial begin : register_host
    integer choice;
    integer width;
    integer height;
    integer origin;
    logic [14:0] address;

    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    wait (checking);

    while (!finished) begin
      @(posedge reg_clk);
      #1.0;

      // Wait out a port reset
      while (port_reset_active) begin
        @(posedge reg_clk);
        #1.0;
      end

      choice = {$random(seed)} % 100;

      if (choice < 18) begin
        address = {2'b00, 2'($random(seed)), 10'($random(seed)), 1'($random(seed))};
        transfer(1'b1, address, $random(seed));
      end else if (choice < 26) begin
        address = {2'b00, 2'($random(seed)), 10'($random(seed)), 1'($random(seed))};
        transfer(1'b0, address, $random(seed));
      end else if (choice < 32) begin
        address = 15'h2000 | 15'({$random(seed)} % 1024);
        transfer(1'($random(seed)), address, $random(seed));
      end else if (choice < 40) begin
        width  = 1 + {$random(seed)} % 4;
        origin = {$random(seed)} % (17 - width);
        frame_width = width;
        transfer(1'b1, 15'h4000, (width << 8) | origin);
      end else if (choice < 48) begin
        height = 1 + {$random(seed)} % 6;
        origin = {$random(seed)} % (65 - height);
        frame_height = height;
        transfer(1'b1, 15'h4001, (height << 8) | origin);
      end else if (choice < 64) begin
        transfer(1'b1, 15'h4002, ((({$random(seed)} % 4) != 0) << 4) | ({$random(seed)} % 4));
      end else if (choice < 67) begin
        transfer(1'b1, 15'h4003, $random(seed));
      end else if (choice < 80) begin
        transfer(1'b0, 15'h4004, 32'd0);
      end else if (choice < 86) begin
        transfer(1'($random(seed)), 15'h4005, 32'd3);
      end else if (choice < 89) begin
        transfer(1'b0, 15'h4006, 32'd0);
      end else begin
        transfer(1'($random(seed)), 15'($random(seed)), $random(seed));
      end

      repeat ({$random(seed)} % 4) @(posedge reg_clk);
    end
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  task automatic send_beat(input logic sof, input logic eol);
    pix_valid = 1'b1;
    pix_data  = {$random(seed), $random(seed)};
    pix_sof   = sof;
    pix_eol   = eol;

    // Random framing faults
    if (({$random(seed)} % 100) < 2) begin
      pix_eol = ~pix_eol;
    end
    if (({$random(seed)} % 200) < 1) begin
      pix_sof = ~pix_sof;
    end

    do begin
      @(posedge clk);
    end while (pix_ready !== 1'b1);
    beats = beats + 1;

    #1.0;
    pix_valid = 1'b0;
    pix_data  = {$random(seed), $random(seed)};

    // Gaps in pix_valid
    while (({$random(seed)} % 100) < 10) begin
      @(posedge clk);
      #1.0;
    end
  endtask

  initial begin : pixel_source
    integer width;
    integer height;

    pix_valid = 1'b0;
    pix_data  = '0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;

    wait (checking);

    while (!finished) begin
      @(posedge clk);
      #1.0;

      // Idle stretch, sometimes with stray beats
      repeat ({$random(seed)} % 40) begin
        @(posedge clk);
        #1.0;
      end
      if (({$random(seed)} % 100) < 20) begin
        send_beat(1'b0, 1'($random(seed)));
      end

      // One frame at the programmed window size
      width  = frame_width;
      height = frame_height;
      for (integer line = 0; line < height; line++) begin
        for (integer beat = 0; beat < width; beat++) begin
          send_beat((line == 0) && (beat == 0), beat == width - 1);
        end
      end
    end
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  initial begin : result_sink
    res_ready = 1'b1;

    forever begin
      @(posedge clk);
      if ((res_valid === 1'b1) && (res_ready === 1'b1)) begin
        results = results + 1;
        if (res_last === 1'b1) begin
          last_results = last_results + 1;
        end
      end

      #1.0;
      if (({$random(seed)} % 100) < 3) begin
        res_ready = 1'b0;
      end else if (({$random(seed)} % 100) < 30) begin
        res_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  initial begin
    wait (finished);
    @(posedge clk);

    $display("FOUR_STATE seed %0d", seed);
    $display("FOUR_STATE core_edges %0d", core_edges);
    $display("FOUR_STATE port_edges %0d", port_edges);
    $display("FOUR_STATE beats %0d", beats);
    $display("FOUR_STATE results %0d", results);
    $display("FOUR_STATE last_results %0d", last_results);
    $display("FOUR_STATE transfers %0d", answered);
    $display("FOUR_STATE refused %0d", refused);
    $display("FOUR_STATE unanswered %0d", unanswered);
    $display("FOUR_STATE unknown_samples %0d", unknown_samples);
    $display("FOUR_STATE END");
    $finish;
  end

endmodule
