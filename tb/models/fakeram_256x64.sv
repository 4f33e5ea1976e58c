// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Write replaces the word, read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      // Read data is lost on a cycle without chip enable, as in the PDK model
      rd_out <= 'x;
    end
  end

endmodule
