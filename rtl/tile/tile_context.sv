// ============================================================================
// tile_context.sv : pending and active batch context
// ============================================================================

module tile_context
  import me_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         tile_index,
  input  logic               beat_valid,
  input  logic [1:0]         beat_kind,
  input  logic [511:0]       beat_data,
  input  logic               promote,
  output logic [511:0]       active_source,
  output logic [5:0]         active_rows,
  output logic signed [12:0] mvd0_x,
  output logic signed [12:0] mvd0_y,
  output logic [4:0]         p0_x,
  output logic [4:0]         p0_y,
  output logic [4:0]         p1_x,
  output logic [4:0]         p1_y,
  output logic signed [5:0]  td0,
  output logic signed [5:0]  td1,
  output logic [4:0]         origin0_x,
  output logic [4:0]         origin0_y,
  output logic [4:0]         origin1_x,
  output logic [4:0]         origin1_y,
  output logic [11:0]        lambda,
  output logic [7:0]         rates [16],
  output logic               scored
);

  logic c0_beat;
  logic c1_beat;

  assign c0_beat = beat_valid && beat_kind == BEAT_C0;
  assign c1_beat = beat_valid && beat_kind == BEAT_C1;

  // --------------------------------------------------------------------------
  // Source block
  // --------------------------------------------------------------------------

  logic [511:0] pending_source;
  logic         pending_source_clk;
  logic         active_source_clk;

  clock_gate u_pending_source_gate (
    .clk         (clk),
    .enable      (c0_beat),
    .test_enable (scan_en),
    .gated_clk   (pending_source_clk)
  );

  clock_gate u_active_source_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (active_source_clk)
  );

  always_ff @(posedge pending_source_clk) begin
    pending_source <= beat_data;
  end

  always_ff @(posedge active_source_clk) begin
    active_source <= pending_source;
  end

  // --------------------------------------------------------------------------
  // Candidate and batch fields
  // --------------------------------------------------------------------------

  // Positions and origins are kept to their low 5 bits, which is all that
  // the offsets modulo 32 need.
  logic [25:0] own_mvd0;
  logic [5:0]  pending_rows;
  logic        c1_clk;

  assign own_mvd0 = beat_data[26*tile_index +: 26];

  clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (c1_beat),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    mvd0_x       <= own_mvd0[12:0];
    mvd0_y       <= own_mvd0[25:13];
    p0_x         <= beat_data[212:208];
    p0_y         <= beat_data[219:215];
    p1_x         <= beat_data[225:221];
    p1_y         <= beat_data[232:228];
    td0          <= beat_data[239:234];
    td1          <= beat_data[245:240];
    origin0_x    <= beat_data[250:246];
    origin0_y    <= beat_data[257:253];
    origin1_x    <= beat_data[263:259];
    origin1_y    <= beat_data[270:266];
    pending_rows <= beat_data[277:272];
    lambda       <= beat_data[289:278];
    for (int j = 0; j < 16; j++) begin
      rates[j] <= beat_data[290 + 8*j +: 8];
    end
    scored <= beat_data[418 + int'(tile_index)];
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      active_rows <= pending_rows;
    end
  end

endmodule
