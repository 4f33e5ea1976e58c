// ============================================================================
// filter_coefficients.sv : registered shift-add term controls of a phase
// ============================================================================

module filter_coefficients #(
  parameter int SUM_BITS = 18,
  parameter int ROUNDING = 2
) (
  input  logic                clk,
  input  logic                load,
  input  logic [2:0]          phase,
  output logic [3:0]          select [12],
  output logic                negate [12],
  output logic [SUM_BITS-1:0] constant_row
);

  // --------------------------------------------------------------------------
  // Term tables
  // --------------------------------------------------------------------------

  // Every phase of a motion vector is even, and every even-phase coefficient
  // is even, so the taps are applied at half value. Each halved coefficient is
  // split into at most three signed powers of two. The twelve term slots below
  // each pick one shift out of a short fixed list, which keeps the shifters to
  // a small AND-OR. Negative terms are added as ones' complement, and the
  // missing ones are folded into the constant row together with the rounding.
  // The controls are registered once per batch, so that the decode stays off
  // the filter path and each control flop drives one term bit group.

  // Term value by phase / 2 and slot. Slots 0 to 11 belong to taps
  // 0, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4 and 5.
  function automatic int term(input logic [2:0] entry, input logic [3:0] slot);
    int values [12];
    case (entry)
      3'd0:    values = '{0,  0,  0, 64,   0,  0,  0,   0,  0,  0,  0, 0};
      3'd1:    values = '{1, -4, -1, 64,  -4,  1,  8,   0,  1, -2,  0, 0};
      3'd2:    values = '{1, -8,  1, 64,  -8, -1, 16,   2,  1, -4, -1, 1};
      3'd3:    values = '{1, -8,  0, 64, -16, -1, 32,  -4,  1, -4, -2, 1};
      3'd4:    values = '{1, -8,  1, 32,   4,  2, 32,   4,  2, -8,  1, 1};
      3'd5:    values = '{1, -4, -2, 32,  -4,  1, 64, -16, -1, -8,  0, 1};
      3'd6:    values = '{1, -4, -1, 16,   2,  1, 64,  -8, -1, -8,  1, 1};
      default: values = '{0,  0, -2,  8,   0,  1, 64,  -4,  1, -4, -1, 1};
    endcase
    return values[slot];
  endfunction

  // Magnitude that each select bit of a slot stands for, 0 when unused
  function automatic int magnitude(input logic [3:0] slot, input logic [1:0] index);
    int values [4];
    case (slot)
      4'd0, 4'd11:       values = '{ 1,  0,  0, 0};
      4'd1:              values = '{ 4,  8,  0, 0};
      4'd3, 4'd6:        values = '{64, 32, 16, 8};
      4'd4, 4'd7:        values = '{ 4,  8, 16, 2};
      4'd9:              values = '{ 2,  4,  8, 0};
      default:           values = '{ 1,  2,  0, 0};
    endcase
    return values[index];
  endfunction

  // Select bits that some phase uses, bit 4 x slot + select bit, and the
  // slots that some phase makes negative
  localparam logic [47:0] SELECT_USED   = 48'h1373_FF3F_F331;
  localparam logic [11:0] SLOT_NEGATIVE = 12'h7B6;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [3:0] decoded_select [12];
  logic       decoded_negate [12];
  logic [2:0] decoded_negatives;

  always_comb begin
    decoded_negatives = 3'd0;
    for (int slot = 0; slot < 12; slot++) begin
      decoded_select[slot] = 4'd0;
      decoded_negate[slot] = 1'b0;
    end

    for (int entry = 0; entry < 8; entry++) begin
      if (phase == 3'(entry)) begin
        for (int slot = 0; slot < 12; slot++) begin
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (magnitude(4'(slot), 2'(bit_index)) != 0 && (term(3'(entry), 4'(slot)) == magnitude(4'(slot), 2'(bit_index)) || term(3'(entry), 4'(slot)) == -magnitude(4'(slot), 2'(bit_index)))) begin
              decoded_select[slot][bit_index] = 1'b1;
            end
          end
          if (term(3'(entry), 4'(slot)) < 0) begin
            decoded_negate[slot] = 1'b1;
            decoded_negatives    = decoded_negatives + 3'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Batch registers
  // --------------------------------------------------------------------------

  logic [2:0] negatives;

  for (genvar slot = 0; slot < 12; slot++) begin : g_slot
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_select
      if (SELECT_USED[4*slot + bit_index]) begin : g_used
        logic selected;

        always_ff @(posedge clk) begin
          if (load) begin
            selected <= decoded_select[slot][bit_index];
          end
        end

        assign select[slot][bit_index] = selected;
      end else begin : g_unused
        assign select[slot][bit_index] = 1'b0;
      end
    end

    if (SLOT_NEGATIVE[slot]) begin : g_signed
      logic negated;

      always_ff @(posedge clk) begin
        if (load) begin
          negated <= decoded_negate[slot];
        end
      end

      assign negate[slot] = negated;
    end else begin : g_positive
      assign negate[slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      negatives <= decoded_negatives;
    end
  end

  assign constant_row = SUM_BITS'(ROUNDING) + SUM_BITS'(negatives);

endmodule
