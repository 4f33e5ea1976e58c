// ============================================================================
// me_pkg.sv : shared sizes and vector arithmetic
// ============================================================================

package me_pkg;

  // Filter width per tile, and bus cycles per row
  localparam int FILTER_PIXELS = 2;
  localparam int ROW_CYCLES    = 8 / FILTER_PIXELS;

  // Pipeline depth of mvd_scaler
  localparam int SCALER_LATENCY = 5;

  // Field widths
  localparam int PIXEL_BITS  = 8;
  localparam int MVD0_BITS   = 13;
  localparam int MVD1_BITS   = 18;
  localparam int TD_BITS     = 6;
  localparam int LAMBDA_BITS = 12;
  localparam int RATE_BITS   = 8;
  localparam int SATD_BITS   = 15;
  localparam int COST_BITS   = 16;
  localparam int RATE_SHIFT  = 6;

  // Bus beat kinds
  localparam logic [1:0] BEAT_ROW = 2'd0;
  localparam logic [1:0] BEAT_C0  = 2'd1;
  localparam logic [1:0] BEAT_C1  = 2'd2;

  // Snapping step of a magnitude in 1/8 pel, as a shift
  function automatic logic [1:0] step_shift(input logic [MVD1_BITS-1:0] magnitude);
    if (magnitude < 16)
      return 2'd0;
    else if (magnitude < 64)
      return 2'd1;
    else if (magnitude < 256)
      return 2'd2;
    else
      return 2'd3;
  endfunction

  // Snap half away from zero to the step of the magnitude
  function automatic logic signed [MVD1_BITS-1:0] snap(input logic signed [MVD1_BITS-1:0] value);
    logic [MVD1_BITS-1:0] magnitude;
    logic [MVD1_BITS-1:0] rounded;
    logic [1:0]           shift;
    magnitude = value[MVD1_BITS-1] ? MVD1_BITS'(-value) : MVD1_BITS'(value);
    shift = step_shift(magnitude);
    case (shift)
      2'd0: rounded = magnitude;
      2'd1: rounded = (magnitude + 1) & ~MVD1_BITS'(1);
      2'd2: rounded = (magnitude + 2) & ~MVD1_BITS'(3);
      default: rounded = (magnitude + 4) & ~MVD1_BITS'(7);
    endcase
    return value[MVD1_BITS-1] ? -$signed(rounded) : $signed(rounded);
  endfunction

  // Reciprocal of a temporal distance, round(2^14 / n)
  function automatic logic [14:0] reciprocal(input logic [4:0] distance);
    case (distance)
      5'd1:  return 15'd16384;
      5'd2:  return 15'd8192;
      5'd3:  return 15'd5461;
      5'd4:  return 15'd4096;
      5'd5:  return 15'd3277;
      5'd6:  return 15'd2731;
      5'd7:  return 15'd2341;
      5'd8:  return 15'd2048;
      5'd9:  return 15'd1820;
      5'd10: return 15'd1638;
      5'd11: return 15'd1489;
      5'd12: return 15'd1365;
      5'd13: return 15'd1260;
      5'd14: return 15'd1170;
      5'd15: return 15'd1092;
      5'd16: return 15'd1024;
      5'd17: return 15'd964;
      5'd18: return 15'd910;
      5'd19: return 15'd862;
      5'd20: return 15'd819;
      5'd21: return 15'd780;
      5'd22: return 15'd745;
      5'd23: return 15'd712;
      5'd24: return 15'd683;
      5'd25: return 15'd655;
      5'd26: return 15'd630;
      5'd27: return 15'd607;
      5'd28: return 15'd585;
      5'd29: return 15'd565;
      5'd30: return 15'd546;
      5'd31: return 15'd529;
      default: return 15'd0;
    endcase
  endfunction

endpackage
