// ============================================================================
// cost_calc.sv : rate term, cost sum and result registers
// ============================================================================

module cost_calc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [12:0] pending_mvd0_x,
  input  logic signed [12:0] pending_mvd0_y,
  input  logic [11:0]        pending_lambda,
  input  logic [7:0]         pending_rates [16],
  input  logic               promote,
  input  logic               batch_end,
  input  logic               active_scored,
  input  logic               result_strobe,
  input  logic [14:0]        satd_value,
  output logic               result_valid,
  output logic               result_scored,
  output logic [15:0]        result_cost,
  output logic [14:0]        result_satd
);

  function automatic logic [19:0] majority(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // The rate term is worked out from the pending context during its lead
  // time, like the vectors, and promoted with them at row 0.

  // --------------------------------------------------------------------------
  // Rate class
  // --------------------------------------------------------------------------

  logic [12:0] magnitude_x;
  logic [12:0] magnitude_y;
  logic [13:0] magnitude_sum;
  logic [3:0]  rate_class;
  logic [7:0]  rate;

  always_ff @(posedge clk) begin
    magnitude_x <= pending_mvd0_x[12] ? 13'(-pending_mvd0_x) : 13'(pending_mvd0_x);
    magnitude_y <= pending_mvd0_y[12] ? 13'(-pending_mvd0_y) : 13'(pending_mvd0_y);
  end

  always_ff @(posedge clk) begin
    magnitude_sum <= 14'(magnitude_x) + 14'(magnitude_y);
  end

  always_comb begin
    rate_class = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (magnitude_sum[i]) begin
        rate_class = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    rate <= pending_rates[rate_class];
  end

  // --------------------------------------------------------------------------
  // Lambda times rate
  // --------------------------------------------------------------------------

  logic [19:0] product_rows [9];
  logic [19:0] level1 [6];
  logic [19:0] level2 [4];
  logic [19:0] level3 [3];
  logic [19:0] product_sum;
  logic [19:0] product_carry;
  logic [15:0] pending_term;
  logic [15:0] active_term;
  logic [15:0] batch_term;
  logic        batch_scored;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_rows[i] = rate[i] ? 20'(pending_lambda) << i : 20'd0;
    end
    product_rows[8] = 20'd32;

    for (int i = 0; i < 3; i++) begin
      level1[2*i]   = product_rows[3*i] ^ product_rows[3*i+1] ^ product_rows[3*i+2];
      level1[2*i+1] = majority(product_rows[3*i], product_rows[3*i+1], product_rows[3*i+2]);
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
    product_sum   <= level3[0] ^ level3[1] ^ level3[2];
    product_carry <= majority(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    pending_term <= 16'((product_sum + product_carry) >> 6);
  end

  // --------------------------------------------------------------------------
  // Batch copies
  // --------------------------------------------------------------------------

  // The term moves to the active copy at row 0 and to the batch copy at the
  // last row, since the next row 0 can come before this batch's SATD.
  always_ff @(posedge clk) begin
    if (promote) begin
      active_term <= pending_term;
    end
    if (batch_end) begin
      batch_term   <= active_term;
      batch_scored <= active_scored;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_scored <= 1'b0;
    end else begin
      result_valid <= result_strobe;
      if (result_strobe) begin
        result_scored <= batch_scored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_strobe) begin
      result_cost   <= batch_scored ? 16'(satd_value) + batch_term : 16'd0;
      result_satd   <= batch_scored ? satd_value : 15'd0;
    end
  end

endmodule
