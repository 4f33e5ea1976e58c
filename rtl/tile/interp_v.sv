// ============================================================================
// interp_v.sv : vertical 6-tap interpolation over a six-row window
// ============================================================================

module interp_v
  import me_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               batch_start,
  input  logic [2:0]         active_phase,
  input  logic signed [13:0] horizontal [FILTER_PIXELS],
  input  logic               horizontal_valid,
  input  logic [1:0]         horizontal_chunk,
  input  logic [3:0]         horizontal_row,
  output logic signed [13:0] vertical [FILTER_PIXELS],
  output logic               vertical_valid,
  output logic [1:0]         vertical_chunk,
  output logic [2:0]         vertical_row
);

  localparam int SUM_BITS = 22;
  localparam int TAIL     = 8 - FILTER_PIXELS;

  // --------------------------------------------------------------------------
  // Row window
  // --------------------------------------------------------------------------

  // Five earlier footprint rows. Every chunk rotates each row by
  // FILTER_PIXELS entries and fills its tail from the row below, so after a
  // whole row every window row has moved up by one and the current chunk
  // always sits in entries 0 to FILTER_PIXELS - 1.
  logic signed [13:0] window [5][8];
  logic               window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (horizontal_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (k < TAIL) begin
          window[i][k] <= window[i][k + FILTER_PIXELS];
        end else if (i < 4) begin
          window[i][k] <= window[i + 1][k - TAIL];
        end else begin
          window[i][k] <= horizontal[k - TAIL];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient terms
  // --------------------------------------------------------------------------

  // Loaded three cycles after row 0, once the previous batch's last rows
  // have left the filter stage.
  logic [3:0]          select [12];
  logic                negate [12];
  logic [SUM_BITS-1:0] constant_row;

  filter_coefficients #(
    .SUM_BITS (SUM_BITS),
    .ROUNDING (32)
  ) u_coefficients (
    .clk          (clk),
    .load         (batch_start),
    .phase        (active_phase),
    .select       (select),
    .negate       (negate),
    .constant_row (constant_row)
  );

  // --------------------------------------------------------------------------
  // Filter outputs
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < FILTER_PIXELS; j++) begin : g_point
    logic signed [13:0] samples [6];

    for (genvar t = 0; t < 5; t++) begin : g_tap
      assign samples[t] = window[t][j];
    end
    assign samples[5] = horizontal[j];

    filter_point #(
      .IN_BITS  (14),
      .SUM_BITS (SUM_BITS),
      .SHIFT    (6)
    ) u_point (
      .clk          (clk),
      .samples      (samples),
      .select       (select),
      .negate       (negate),
      .constant_row (constant_row),
      .result       (vertical[j])
    );
  end

  // --------------------------------------------------------------------------
  // Row and chunk tags
  // --------------------------------------------------------------------------

  logic       valid_a;
  logic [1:0] chunk_a;
  logic [2:0] row_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a        <= 1'b0;
      vertical_valid <= 1'b0;
    end else begin
      valid_a        <= horizontal_valid && horizontal_row >= 4'd5;
      vertical_valid <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    chunk_a        <= horizontal_chunk;
    row_a          <= 3'(horizontal_row - 4'd5);
    vertical_chunk <= chunk_a;
    vertical_row   <= row_a;
  end

endmodule
