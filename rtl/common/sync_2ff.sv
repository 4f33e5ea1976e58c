// ============================================================================
// sync_2ff.sv : two-stage synchroniser wrapper
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
