// ============================================================================
// satd.sv : residual, 8x8 Hadamard and absolute sum
// ============================================================================

module satd
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         source_load,
  input  logic [511:0] source,
  input  logic [7:0]   average [FILTER_PIXELS],
  input  logic         average_valid,
  input  logic [1:0]   average_chunk,
  input  logic [2:0]   average_row,
  input  logic         column_start,
  output logic [14:0]  satd_value
);

  localparam int TAIL = 8 - FILTER_PIXELS;

  function automatic logic [17:0] majority(
    input logic [17:0] a,
    input logic [17:0] b,
    input logic [17:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // Source block
  // --------------------------------------------------------------------------

  // A private copy, because the tile's own C0 may be replaced by the next
  // batch while the last block rows of this batch are still on their way.
  // It moves down by one chunk for every average chunk taken.
  logic [7:0] source_pixels [64];
  logic       source_clk;

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_load || average_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (source_load) begin
        source_pixels[i] <= source[8*i +: 8];
      end else if (i + FILTER_PIXELS < 64) begin
        source_pixels[i] <= source_pixels[i + FILTER_PIXELS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residual row
  // --------------------------------------------------------------------------

  logic signed [8:0] residual [8];
  logic              residual_clk;
  logic              row_ready;
  logic [2:0]        row_index;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (average_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    for (int k = 0; k < TAIL; k++) begin
      residual[k] <= residual[k + FILTER_PIXELS];
    end
    for (int j = 0; j < FILTER_PIXELS; j++) begin
      residual[TAIL + j] <= signed'({1'b0, source_pixels[j]}) - signed'({1'b0, average[j]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= average_valid && average_chunk == 2'(ROW_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    row_index <= average_row;
  end

  // --------------------------------------------------------------------------
  // Column sequence
  // --------------------------------------------------------------------------

  logic       column_active;
  logic [2:0] column_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
    end else if (column_start) begin
      column_active <= 1'b1;
    end else if (column_count == 3'd7) begin
      column_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      column_count <= 3'd0;
    end else if (column_active) begin
      column_count <= column_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Hadamard butterflies
  // --------------------------------------------------------------------------

  // One 8-point transform serves the rows of a batch and, after its last
  // row, the eight columns. The columns are done before the first row of
  // the next batch can arrive.
  logic signed [11:0] coefficients [8][8];
  logic signed [11:0] transform_in [8];
  logic signed [12:0] stage1 [8];
  logic signed [13:0] stage2 [8];
  logic signed [14:0] stage3 [8];
  logic               row_valid1;
  logic               row_valid2;
  logic               row_valid3;
  logic               column_valid1;
  logic               column_valid2;
  logic               column_valid3;
  logic               column_first1;
  logic               column_first2;
  logic               column_first3;
  logic [2:0]         row1;
  logic [2:0]         row2;
  logic [2:0]         row3;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (column_active) begin
        transform_in[i] = coefficients[i][0];
      end else begin
        transform_in[i] = 12'(residual[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i += 2) begin
      stage1[i]     <= 13'(transform_in[i]) + 13'(transform_in[i + 1]);
      stage1[i + 1] <= 13'(transform_in[i]) - 13'(transform_in[i + 1]);
    end

    for (int i = 0; i < 8; i++) begin
      if ((i & 2) == 0) begin
        stage2[i]     <= 14'(stage1[i]) + 14'(stage1[i + 2]);
        stage2[i + 2] <= 14'(stage1[i]) - 14'(stage1[i + 2]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      stage3[i]     <= 15'(stage2[i]) + 15'(stage2[i + 4]);
      stage3[i + 4] <= 15'(stage2[i]) - 15'(stage2[i + 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid1    <= 1'b0;
      row_valid2    <= 1'b0;
      row_valid3    <= 1'b0;
      column_valid1 <= 1'b0;
      column_valid2 <= 1'b0;
      column_valid3 <= 1'b0;
    end else begin
      row_valid1    <= row_ready && !column_active;
      row_valid2    <= row_valid1;
      row_valid3    <= row_valid2;
      column_valid1 <= column_active;
      column_valid2 <= column_valid1;
      column_valid3 <= column_valid2;
    end
  end

  always_ff @(posedge clk) begin
    row1          <= row_index;
    row2          <= row1;
    row3          <= row2;
    column_first1 <= column_count == 3'd0;
    column_first2 <= column_first1;
    column_first3 <= column_first2;
  end

  // --------------------------------------------------------------------------
  // Row coefficient store
  // --------------------------------------------------------------------------

  // Each stored row moves left by one coefficient per column read, so the
  // column being transformed is always entry 0 of every row.
  for (genvar y = 0; y < 8; y++) begin : g_store
    logic               store_clk;
    logic               write;
    logic signed [11:0] stored [8];

    assign write = row_valid3 && row3 == 3'(y);

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (write || column_active),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      for (int v = 0; v < 8; v++) begin
        if (write) begin
          stored[v] <= 12'(stage3[v]);
        end else if (v < 7) begin
          stored[v] <= stored[v + 1];
        end
      end
    end

    for (genvar v = 0; v < 8; v++) begin : g_coefficient
      assign coefficients[y][v] = stored[v];
    end
  end

  // --------------------------------------------------------------------------
  // Absolute sum
  // --------------------------------------------------------------------------

  // |c| is taken as (c XOR sign) plus the sign, and the eight signs enter
  // the tree as one small count row.
  logic [14:0] flipped [8];
  logic [17:0] magnitude_rows [9];
  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] level3 [3];
  logic [3:0]  negatives;
  logic [17:0] column_sum;
  logic [17:0] column_carry;
  logic        sum_valid;
  logic        sum_first;
  logic [17:0] accumulator;
  logic [17:0] accumulator_base;

  always_comb begin
    negatives = 4'd0;
    for (int u = 0; u < 8; u++) begin
      flipped[u]        = stage3[u] ^ {15{stage3[u][14]}};
      magnitude_rows[u] = 18'(flipped[u]);
      negatives         = negatives + 4'(stage3[u][14]);
    end
    magnitude_rows[8] = 18'(negatives);

    for (int i = 0; i < 3; i++) begin
      level1[2*i]   = magnitude_rows[3*i] ^ magnitude_rows[3*i+1] ^ magnitude_rows[3*i+2];
      level1[2*i+1] = majority(magnitude_rows[3*i], magnitude_rows[3*i+1], magnitude_rows[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  always_ff @(posedge clk) begin
    column_sum   <= level3[0] ^ level3[1] ^ level3[2];
    column_carry <= majority(level3[0], level3[1], level3[2]);
    sum_first    <= column_first3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= column_valid3;
    end
  end

  // The accumulator starts from 2, the rounding of the final divide by 4
  assign accumulator_base = sum_first ? 18'd2 : accumulator;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator <= accumulator_base + column_sum + column_carry;
    end
  end

  assign satd_value = accumulator[16:2];

endmodule
