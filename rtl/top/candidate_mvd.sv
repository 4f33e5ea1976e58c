// ============================================================================
// candidate_mvd.sv : candidate MVD0 component from centre and step
// ============================================================================

module candidate_mvd (
  input  logic               clk,
  input  logic signed [12:0] centre,
  input  logic signed [3:0]  entry,
  output logic signed [12:0] mvd
);

  // ------------------------------------------------------------------------
  // Offset by whole steps of the centre's class
  // ------------------------------------------------------------------------

  logic [1:0]         centre_shift;
  logic signed [7:0]  offset;
  logic signed [13:0] sum;

  always_comb begin
    if (centre > -13'sd16 && centre < 13'sd16) begin
      centre_shift = 2'd0;
    end else if (centre > -13'sd64 && centre < 13'sd64) begin
      centre_shift = 2'd1;
    end else if (centre > -13'sd256 && centre < 13'sd256) begin
      centre_shift = 2'd2;
    end else begin
      centre_shift = 2'd3;
    end
  end

  assign offset = 8'(entry) <<< centre_shift;

  always_ff @(posedge clk) begin
    sum <= 14'(centre) + 14'(offset);
  end

  // ------------------------------------------------------------------------
  // Snap half away from zero
  // ------------------------------------------------------------------------

  // A negative value rounds with one less than half a step, so that a
  // single adder and a mask give the rounding away from zero.
  logic [1:0]         sum_shift;
  logic signed [13:0] addend;
  logic signed [13:0] mask;
  logic signed [13:0] rounded;

  always_comb begin
    if (sum > -14'sd16 && sum < 14'sd16) begin
      sum_shift = 2'd0;
    end else if (sum > -14'sd64 && sum < 14'sd64) begin
      sum_shift = 2'd1;
    end else if (sum > -14'sd256 && sum < 14'sd256) begin
      sum_shift = 2'd2;
    end else begin
      sum_shift = 2'd3;
    end
  end

  always_comb begin
    case (sum_shift)
      2'd0:    addend = 14'sd0;
      2'd1:    addend = sum[13] ? 14'sd0 : 14'sd1;
      2'd2:    addend = sum[13] ? 14'sd1 : 14'sd2;
      default: addend = sum[13] ? 14'sd3 : 14'sd4;
    endcase
  end

  assign mask    = ~((14'sd1 <<< sum_shift) - 14'sd1);
  assign rounded = (sum + addend) & mask;

  // The snapped sum stays within 13 bits for every centre and entry
  logic unused_rounded;

  assign unused_rounded = rounded[13];

  always_ff @(posedge clk) begin
    mvd <= rounded[12:0];
  end

endmodule
