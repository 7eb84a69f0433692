// ============================================================================
// power_dump.sv : bench wrapper that dumps one activity window
// ============================================================================

`timescale 1ns/1ps

module power_dump;

  chert_roi_tb bench ();

  // The window comes from the FIGURE times of an earlier run of the same
  // seed. The run stops at the window end, because Verilator does not
  // support $dumpoff.
  string dump_file;
  real   start_ns;
  real   end_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
        $display("POWER_DUMP FAIL dump window not given");
        $finish;
      end
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER_DUMP window %0.1f to %0.1f ns written", start_ns, end_ns);
      $finish;
    end
  end

endmodule
