// ============================================================================
// batch_refill_values.v : watched row buffer entry and store row
// ============================================================================

// Read with read_verilog -formal, so that both stay solver constants
module batch_refill_values (
  output [4:0] entry,
  output [2:0] store_row
);

  (* anyconst *) wire [4:0] entry;
  (* anyconst *) wire [2:0] store_row;

endmodule
