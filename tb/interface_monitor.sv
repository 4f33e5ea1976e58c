// ============================================================================
// interface_monitor.sv : handshake and reset rules at the ports
// ============================================================================

module interface_monitor (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         armed,

  input  logic         ref_valid,
  input  logic         ref_ready,
  input  logic         ref_first,
  input  logic [255:0] ref_data,

  input  logic         job_valid,
  input  logic         job_ready,
  input  logic         job_first,
  input  logic [127:0] job_data,

  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [63:0]  res_data,

  input  logic         pready,
  input  logic         pslverr,

  output int           violations
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Reset state of both domains
  // ==========================================================================

  // Two flops in step with the design's own synchronisers. A domain is in
  // reset for a sample taken at an edge when its second flop was 0 before it.
  logic reset_sync_1   = 1'b0;
  logic reset_sync_2   = 1'b0;
  logic presetn_sync_1 = 1'b0;
  logic presetn_sync_2 = 1'b0;

  always @(posedge clk) begin
    reset_sync_1 <= rst_n;
    reset_sync_2 <= reset_sync_1;
  end

  always @(posedge pclk) begin
    presetn_sync_1 <= presetn;
    presetn_sync_2 <= presetn_sync_1;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  initial violations = 0;

  task automatic violation(input string message);
    violations = violations + 1;
    if (violations <= 10)
      $display("bench: %0.3f ns: interface rule: %s", $realtime, message);
  endtask

  // ==========================================================================
  // No transfer while the clk domain is in reset
  // ==========================================================================

  always @(posedge clk) begin
    if (armed && !reset_sync_2) begin
      if (ref_ready)
        violation("ref_ready is 1 while the clk domain is in reset");
      if (job_ready)
        violation("job_ready is 1 while the clk domain is in reset");
      if (res_valid)
        violation("res_valid is 1 while the clk domain is in reset");
    end
  end

  // ==========================================================================
  // Sources hold valid and data until ready
  // ==========================================================================

  logic         ref_waiting = 1'b0;
  logic         ref_first_held = 1'b0;
  logic [255:0] ref_data_held = '0;
  logic         job_waiting = 1'b0;
  logic         job_first_held = 1'b0;
  logic [127:0] job_data_held = '0;
  logic         res_waiting = 1'b0;
  logic [63:0]  res_data_held = '0;

  // Result side, driven by the design
  always @(posedge clk) begin
    if (armed && reset_sync_2 && res_waiting) begin
      if (!res_valid)
        violation("res_valid fell before res_ready");
      else if (res_data != res_data_held)
        violation($sformatf("res_data changed from %016h to %016h before res_ready",
                            res_data_held, res_data));
    end
    res_waiting   <= res_valid && !res_ready;
    res_data_held <= res_data;
  end

  // Reference and job sides, driven by the bench. A source may drop its beat
  // once rst_n has fallen, so those cycles are not judged.
  always @(posedge clk) begin
    if (armed && rst_n && reset_sync_2) begin
      if (ref_waiting && !(ref_valid && ref_first == ref_first_held && ref_data == ref_data_held))
        violation($sformatf("reference beat changed before ref_ready (valid %0d first %0d)",
                            ref_valid, ref_first));
      if (job_waiting && !(job_valid && job_first == job_first_held && job_data == job_data_held))
        violation($sformatf("job beat changed before job_ready (valid %0d first %0d, data %h to %h)",
                            job_valid, job_first, job_data_held[31:0], job_data[31:0]));
    end
    ref_waiting    <= ref_valid && !ref_ready;
    ref_first_held <= ref_first;
    ref_data_held  <= ref_data;
    job_waiting    <= job_valid && !job_ready;
    job_first_held <= job_first;
    job_data_held  <= job_data;
  end

  // ==========================================================================
  // APB outputs while the pclk domain is in reset
  // ==========================================================================

  always @(posedge pclk) begin
    if (armed && !presetn_sync_2) begin
      if (pready)
        violation("PREADY is 1 while the pclk domain is in reset");
      if (pslverr)
        violation("PSLVERR is 1 while the pclk domain is in reset");
    end
  end

endmodule
