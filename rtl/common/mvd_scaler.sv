// ============================================================================
// mvd_scaler.sv : MVD1 from snapped MVD0 by temporal distance
// ============================================================================

module mvd_scaler (
  input  logic               clk,
  input  logic signed [12:0] mvd0,
  input  logic signed [5:0]  td0,
  input  logic signed [5:0]  td1,
  output logic signed [17:0] mvd1
);

  import me_pkg::*;

  // The product is formed on magnitudes, because rounding half away from
  // zero and snapping are both symmetric. The sign is applied inside the
  // snap addition of stage 5, which adds ~m + half for a negative result
  // instead of negating after the snap.

  // --------------------------------------------------------------------------
  // Stage 1: magnitudes and reciprocal
  // --------------------------------------------------------------------------

  logic [12:0] mvd0_magnitude;
  logic [4:0]  td0_distance;
  logic [5:0]  td1_magnitude;
  logic        negative;

  logic [12:0] magnitude_s1;
  logic [5:0]  td1_magnitude_s1;
  logic [14:0] reciprocal_s1;
  logic        negative_s1;

  assign mvd0_magnitude = mvd0[12] ? 13'(-mvd0) : 13'(mvd0);
  assign td0_distance   = td0[5] ? 5'(-td0) : 5'(td0);
  assign td1_magnitude  = td1[5] ? 6'(-td1) : 6'(td1);
  assign negative       = mvd0[12] ^ td1[5] ^ td0[5];

  always_ff @(posedge clk) begin
    magnitude_s1     <= mvd0_magnitude;
    td1_magnitude_s1 <= td1_magnitude;
    reciprocal_s1    <= reciprocal(td0_distance);
    negative_s1      <= negative;
  end

  // --------------------------------------------------------------------------
  // Stage 2: distance scale
  // --------------------------------------------------------------------------

  logic [19:0] scale_rows [6];
  logic [19:0] scale_level1 [4];
  logic [19:0] scale_level2 [3];
  logic [19:0] scale_sum;
  logic [19:0] scale_carry;

  logic [12:0] magnitude_s2;
  logic [19:0] scale_s2;
  logic        negative_s2;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      scale_rows[i] = td1_magnitude_s1[i] ? 20'(reciprocal_s1) << i : 20'd0;
    end

    for (int i = 0; i < 2; i++) begin
      scale_level1[2*i]   = scale_rows[3*i] ^ scale_rows[3*i+1] ^ scale_rows[3*i+2];
      scale_level1[2*i+1] = ((scale_rows[3*i] & scale_rows[3*i+1]) | (scale_rows[3*i] & scale_rows[3*i+2]) | (scale_rows[3*i+1] & scale_rows[3*i+2])) << 1;
    end

    scale_level2[0] = scale_level1[0] ^ scale_level1[1] ^ scale_level1[2];
    scale_level2[1] = ((scale_level1[0] & scale_level1[1]) | (scale_level1[0] & scale_level1[2]) | (scale_level1[1] & scale_level1[2])) << 1;
    scale_level2[2] = scale_level1[3];

    scale_sum   = scale_level2[0] ^ scale_level2[1] ^ scale_level2[2];
    scale_carry = ((scale_level2[0] & scale_level2[1]) | (scale_level2[0] & scale_level2[2]) | (scale_level2[1] & scale_level2[2])) << 1;
  end

  always_ff @(posedge clk) begin
    magnitude_s2 <= magnitude_s1;
    scale_s2     <= scale_sum + scale_carry;
    negative_s2  <= negative_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial products to carry-save form
  // --------------------------------------------------------------------------

  // Thirteen shifted multiples and the rounding constant are reduced by
  // five levels of 3:2 compressors. Only the sum and carry rows are kept.

  logic [32:0] rows [14];
  logic [32:0] level1 [10];
  logic [32:0] level2 [7];
  logic [32:0] level3 [5];
  logic [32:0] level4 [4];
  logic [32:0] level5 [3];
  logic [32:0] sum_s3;
  logic [32:0] carry_s3;
  logic        negative_s3;

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      rows[i] = magnitude_s2[i] ? 33'(scale_s2) << i : 33'd0;
    end
    rows[13] = 33'(1 << 13);

    for (int i = 0; i < 4; i++) begin
      level1[2*i]   = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
    end
    level1[8] = rows[12];
    level1[9] = rows[13];

    for (int i = 0; i < 3; i++) begin
      level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end
    level2[6] = level1[9];

    for (int i = 0; i < 2; i++) begin
      level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
    end
    level3[4] = level2[6];

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    sum_s3      <= level5[0] ^ level5[1] ^ level5[2];
    carry_s3    <= ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
    negative_s3 <= negative_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: final addition and rounding shift
  // --------------------------------------------------------------------------

  logic [17:0] quotient_s4;
  logic        negative_s4;

  always_ff @(posedge clk) begin
    quotient_s4 <= 18'((sum_s3 + carry_s3) >> 14);
    negative_s4 <= negative_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: snap and sign
  // --------------------------------------------------------------------------

  // For a step s of 2 or more, -snap(m) equals (~m + s/2) with the low bits
  // cleared. A step of 1 only needs the negation, so the addend is then the
  // sign itself.

  logic [1:0]  shift;
  logic [17:0] operand;
  logic [17:0] addend;
  logic [17:0] mask;

  assign shift   = step_shift(quotient_s4);
  assign operand = negative_s4 ? ~quotient_s4 : quotient_s4;
  assign addend  = shift == 2'd0 ? 18'(negative_s4) : 18'(1) << (shift - 2'd1);
  assign mask    = ~18'(0) << shift;

  always_ff @(posedge clk) begin
    mvd1 <= signed'((operand + addend) & mask);
  end

endmodule
