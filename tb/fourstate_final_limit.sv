// ============================================================================
// fourstate_final_limit.sv : time limit for the damaged final netlist
// ============================================================================

`timescale 1ns/1ps

module fourstate_final_limit;

  real limit_ns;

  // The testbench waits up to 5000 cycles on each stalled handshake, which
  // takes hours at gate level once unknowns stall the streams. The run stops
  // here instead and reports the testbench's own counts.
  initial begin
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      $fatal(1, "fourstate_final_limit: no +limit_ns given");
    #(limit_ns);
    if (fourstate_tb.unknowns > 0 || fourstate_tb.errors > 0)
      $fatal(1, "FOURSTATE FAIL: %0d unknown samples, %0d other errors, stopped at %0.3f ns",
             fourstate_tb.unknowns, fourstate_tb.errors, $realtime);
    $fatal(1, "fourstate_final_limit: stopped at %0.3f ns with no unknown sample", $realtime);
  end

endmodule
