// ============================================================================
// power_clock_gates.v : kit clock gate models for Verilator netlist runs
// ============================================================================

// The Liberty of these cells has no function that Yosys can turn into a
// model, so the enable latch is written out here. It is open while CLK is
// low, as in the kit's own model.

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
