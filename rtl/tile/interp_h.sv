// ============================================================================
// interp_h.sv : horizontal 6-tap interpolation of one reference
// ============================================================================

module interp_h
  import me_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               promote,
  input  logic [2:0]         pending_phase,
  input  logic [7:0]         pixels [13],
  input  logic               chunk_valid,
  input  logic [1:0]         chunk,
  input  logic [3:0]         footprint_row,
  output logic signed [13:0] horizontal [FILTER_PIXELS],
  output logic               horizontal_valid,
  output logic [1:0]         horizontal_chunk,
  output logic [3:0]         horizontal_row
);

  localparam int SUM_BITS = 18;

  // --------------------------------------------------------------------------
  // Coefficient terms
  // --------------------------------------------------------------------------

  // Loaded with row 0, as the last row of the previous batch has then left
  // the filter stage.
  logic [3:0]          select [12];
  logic                negate [12];
  logic [SUM_BITS-1:0] constant_row;

  filter_coefficients #(
    .SUM_BITS (SUM_BITS),
    .ROUNDING (2)
  ) u_coefficients (
    .clk          (clk),
    .load         (promote),
    .phase        (pending_phase),
    .select       (select),
    .negate       (negate),
    .constant_row (constant_row)
  );

  // --------------------------------------------------------------------------
  // Filter outputs
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < FILTER_PIXELS; j++) begin : g_point
    logic signed [8:0] samples [6];

    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign samples[t] = signed'({1'b0, pixels[j + t]});
    end

    filter_point #(
      .IN_BITS  (9),
      .SUM_BITS (SUM_BITS),
      .SHIFT    (2)
    ) u_point (
      .clk          (clk),
      .samples      (samples),
      .select       (select),
      .negate       (negate),
      .constant_row (constant_row),
      .result       (horizontal[j])
    );
  end

  // --------------------------------------------------------------------------
  // Row and chunk tags
  // --------------------------------------------------------------------------

  logic       valid_a;
  logic [1:0] chunk_a;
  logic [3:0] row_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a          <= 1'b0;
      horizontal_valid <= 1'b0;
    end else begin
      valid_a          <= chunk_valid;
      horizontal_valid <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    chunk_a          <= chunk;
    row_a            <= footprint_row;
    horizontal_chunk <= chunk_a;
    horizontal_row   <= row_a;
  end

endmodule
