// ============================================================================
// filter_point.sv : one 6-tap filter output, two pipeline stages
// ============================================================================

module filter_point #(
  parameter int IN_BITS  = 9,
  parameter int SUM_BITS = 18,
  parameter int SHIFT    = 2
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  samples [6],
  input  logic        [3:0]          select [12],
  input  logic                       negate [12],
  input  logic        [SUM_BITS-1:0] constant_row,
  output logic signed [13:0]         result
);

  // Tap of each term slot, and the shift that each select bit stands for
  function automatic int slot_tap(input logic [3:0] slot);
    case (slot)
      4'd0:              return 0;
      4'd1, 4'd2:        return 1;
      4'd3, 4'd4, 4'd5:  return 2;
      4'd6, 4'd7, 4'd8:  return 3;
      4'd9, 4'd10:       return 4;
      default:           return 5;
    endcase
  endfunction

  function automatic int slot_shift(input logic [3:0] slot, input logic [1:0] index);
    int values [4];
    case (slot)
      4'd0, 4'd11:       values = '{0, 0, 0, 0};
      4'd1:              values = '{2, 3, 0, 0};
      4'd3, 4'd6:        values = '{6, 5, 4, 3};
      4'd4, 4'd7:        values = '{2, 3, 4, 1};
      4'd9:              values = '{1, 2, 3, 0};
      default:           values = '{0, 1, 0, 0};
    endcase
    return values[index];
  endfunction

  function automatic logic [SUM_BITS-1:0] majority(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // Stage A: terms and carry-save tree
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0] rows [13];
  logic [SUM_BITS-1:0] level1 [9];
  logic [SUM_BITS-1:0] level2 [6];
  logic [SUM_BITS-1:0] level3 [4];
  logic [SUM_BITS-1:0] level4 [3];
  logic [SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0] carry_q;

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      rows[slot] = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (select[slot][bit_index]) begin
          rows[slot] = rows[slot] | (SUM_BITS'(samples[slot_tap(4'(slot))]) << slot_shift(4'(slot), 2'(bit_index)));
        end
      end
      if (negate[slot]) begin
        rows[slot] = ~rows[slot];
      end
    end
    rows[12] = constant_row;

    for (int i = 0; i < 4; i++) begin
      level1[2*i]   = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1] = majority(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = majority(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge clk) begin
    sum_q   <= level4[0] ^ level4[1] ^ level4[2];
    carry_q <= majority(level4[0], level4[1], level4[2]);
  end

  // --------------------------------------------------------------------------
  // Stage B: final addition and rounding shift
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0] total;

  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    result <= 14'(signed'(total) >>> SHIFT);
  end

endmodule
