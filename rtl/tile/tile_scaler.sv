// ============================================================================
// tile_scaler.sv : MVD1, phases and footprint offsets of own candidate
// ============================================================================

module tile_scaler (
  input  logic               clk,
  input  logic signed [12:0] mvd0_x,
  input  logic signed [12:0] mvd0_y,
  input  logic signed [5:0]  td0,
  input  logic signed [5:0]  td1,
  input  logic [4:0]         p0_x,
  input  logic [4:0]         p0_y,
  input  logic [4:0]         p1_x,
  input  logic [4:0]         p1_y,
  input  logic [4:0]         origin0_x,
  input  logic [4:0]         origin0_y,
  input  logic [4:0]         origin1_x,
  input  logic [4:0]         origin1_y,
  input  logic               scored,
  input  logic               promote,
  output logic [4:0]         pending_dx0,
  output logic [4:0]         pending_dy0,
  output logic [4:0]         pending_dx1,
  output logic [4:0]         pending_dy1,
  output logic [4:0]         active_dx0,
  output logic [4:0]         active_dy0,
  output logic [4:0]         active_dx1,
  output logic [4:0]         active_dy1,
  output logic [2:0]         pending_phase0_x,
  output logic [2:0]         pending_phase1_x,
  output logic [2:0]         active_phase0_y,
  output logic [2:0]         active_phase1_y,
  output logic               active_scored
);

  // Offsets are kept to 5 bits. A scored candidate lies 0 to 19 columns and
  // rows into the batch window, and any other offset only feeds results that
  // leave the tile as unscored.

  // --------------------------------------------------------------------------
  // MVD1
  // --------------------------------------------------------------------------

  logic signed [17:0] mvd1_x;
  logic signed [17:0] mvd1_y;

  mvd_scaler u_scaler_x (
    .clk  (clk),
    .mvd0 (mvd0_x),
    .td0  (td0),
    .td1  (td1),
    .mvd1 (mvd1_x)
  );

  mvd_scaler u_scaler_y (
    .clk  (clk),
    .mvd0 (mvd0_y),
    .td0  (td0),
    .td1  (td1),
    .mvd1 (mvd1_y)
  );

  // --------------------------------------------------------------------------
  // Offsets and phases
  // --------------------------------------------------------------------------

  // sx - ox = P + floor(MVD / 8) - 2 - ox, and the phase is MVD mod 8 in
  // units of 1/8 pel, which is half the 1/16 pel filter phase.
  logic [2:0] pending_phase0_y;
  logic [2:0] pending_phase1_y;

  always_ff @(posedge clk) begin
    pending_dx0      <= p0_x + mvd0_x[7:3] - 5'd2 - origin0_x;
    pending_dy0      <= p0_y + mvd0_y[7:3] - 5'd2 - origin0_y;
    pending_phase0_x <= mvd0_x[2:0];
    pending_phase0_y <= mvd0_y[2:0];
    pending_dx1      <= p1_x + mvd1_x[7:3] - 5'd2 - origin1_x;
    pending_dy1      <= p1_y + mvd1_y[7:3] - 5'd2 - origin1_y;
    pending_phase1_x <= mvd1_x[2:0];
    pending_phase1_y <= mvd1_y[2:0];
  end

  // --------------------------------------------------------------------------
  // Active copy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (promote) begin
      active_dx0      <= pending_dx0;
      active_dy0      <= pending_dy0;
      active_dx1      <= pending_dx1;
      active_dy1      <= pending_dy1;
      active_phase0_y <= pending_phase0_y;
      active_phase1_y <= pending_phase1_y;
      active_scored   <= scored;
    end
  end

endmodule
