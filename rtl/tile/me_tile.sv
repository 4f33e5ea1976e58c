// ============================================================================
// me_tile.sv : scoring tile, one candidate pair per batch
// ============================================================================

module me_tile
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_index,
  input  logic         bus_valid,
  input  logic [1:0]   bus_kind,
  input  logic [4:0]   bus_row,
  input  logic [511:0] bus_data,
  output logic         result_valid,
  output logic         result_scored,
  output logic [15:0]  result_cost,
  output logic [14:0]  result_satd,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Cycles after a row sits in the input register at which the batch
  // markers are used. A row's average chunk c appears at 7 + c, and its
  // row coefficients are stored at 11 + ROW_CYCLES.
  localparam int PHASE_Y_TAP = 3;
  localparam int ORDER_TAP   = 5;
  localparam int SOURCE_TAP  = 7;
  localparam int COLUMN_TAP  = 10 + ROW_CYCLES;
  localparam int RESULT_TAP  = 23 + ROW_CYCLES;

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [4:0]   beat_row;
  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= bus_kind;
    beat_row  <= bus_row;
    beat_data <= bus_data;
  end

  // --------------------------------------------------------------------------
  // Batch markers
  // --------------------------------------------------------------------------

  logic                row_beat;
  logic                row_zero;
  logic                row_last;
  logic [5:0]          active_rows;
  logic [SOURCE_TAP:1] first_line;
  logic [RESULT_TAP:1] last_line;

  assign row_beat = beat_valid && beat_kind == BEAT_ROW;
  assign row_zero = row_beat && beat_row == 5'd0;
  assign row_last = row_beat && !row_zero && 6'(beat_row) == active_rows - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_line <= '0;
      last_line  <= '0;
    end else begin
      first_line <= {first_line[SOURCE_TAP-1:1], row_zero};
      last_line  <= {last_line[RESULT_TAP-1:1], row_last};
    end
  end

  // --------------------------------------------------------------------------
  // Context and own candidate
  // --------------------------------------------------------------------------

  logic [511:0]       active_source;
  logic signed [12:0] mvd0_x;
  logic signed [12:0] mvd0_y;
  logic [4:0]         p0_x;
  logic [4:0]         p0_y;
  logic [4:0]         p1_x;
  logic [4:0]         p1_y;
  logic signed [5:0]  td0;
  logic signed [5:0]  td1;
  logic [4:0]         origin0_x;
  logic [4:0]         origin0_y;
  logic [4:0]         origin1_x;
  logic [4:0]         origin1_y;
  logic [11:0]        lambda;
  logic [7:0]         rates [16];
  logic               pending_scored;

  tile_context u_context (
    .clk           (clk),
    .scan_en       (scan_en),
    .tile_index    (tile_index),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_data     (beat_data),
    .promote       (row_zero),
    .active_source (active_source),
    .active_rows   (active_rows),
    .mvd0_x        (mvd0_x),
    .mvd0_y        (mvd0_y),
    .p0_x          (p0_x),
    .p0_y          (p0_y),
    .p1_x          (p1_x),
    .p1_y          (p1_y),
    .td0           (td0),
    .td1           (td1),
    .origin0_x     (origin0_x),
    .origin0_y     (origin0_y),
    .origin1_x     (origin1_x),
    .origin1_y     (origin1_y),
    .lambda        (lambda),
    .rates         (rates),
    .scored        (pending_scored)
  );

  logic [4:0] pending_dx [2];
  logic [4:0] pending_dy [2];
  logic [4:0] active_dx [2];
  logic [4:0] active_dy [2];
  logic [2:0] pending_phase_x [2];
  logic [2:0] active_phase_y [2];
  logic       active_scored;

  tile_scaler u_scaler (
    .clk              (clk),
    .mvd0_x           (mvd0_x),
    .mvd0_y           (mvd0_y),
    .td0              (td0),
    .td1              (td1),
    .p0_x             (p0_x),
    .p0_y             (p0_y),
    .p1_x             (p1_x),
    .p1_y             (p1_y),
    .origin0_x        (origin0_x),
    .origin0_y        (origin0_y),
    .origin1_x        (origin1_x),
    .origin1_y        (origin1_y),
    .scored           (pending_scored),
    .promote          (row_zero),
    .pending_dx0      (pending_dx[0]),
    .pending_dy0      (pending_dy[0]),
    .pending_dx1      (pending_dx[1]),
    .pending_dy1      (pending_dy[1]),
    .active_dx0       (active_dx[0]),
    .active_dy0       (active_dy[0]),
    .active_dx1       (active_dx[1]),
    .active_dy1       (active_dy[1]),
    .pending_phase0_x (pending_phase_x[0]),
    .pending_phase1_x (pending_phase_x[1]),
    .active_phase0_y  (active_phase_y[0]),
    .active_phase1_y  (active_phase_y[1]),
    .active_scored    (active_scored)
  );

  // --------------------------------------------------------------------------
  // Interpolation per reference
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : g_reference
    logic [7:0]         pixels [13];
    logic               chunk_valid;
    logic [1:0]         chunk;
    logic [3:0]         footprint_row;
    logic signed [13:0] horizontal [FILTER_PIXELS];
    logic               horizontal_valid;
    logic [1:0]         horizontal_chunk;
    logic [3:0]         horizontal_row;
    logic signed [13:0] vertical [FILTER_PIXELS];
    logic               vertical_valid;
    logic [1:0]         vertical_chunk;
    logic [2:0]         vertical_row;

    window_select u_select (
      .clk           (clk),
      .rst_n         (rst_n),
      .row_beat      (row_beat),
      .row_zero      (row_zero),
      .row           (beat_row),
      .row_data      (beat_data[256*k +: 256]),
      .pending_dx    (pending_dx[k]),
      .pending_dy    (pending_dy[k]),
      .active_dx     (active_dx[k]),
      .active_dy     (active_dy[k]),
      .pixels        (pixels),
      .chunk_valid   (chunk_valid),
      .chunk         (chunk),
      .footprint_row (footprint_row)
    );

    interp_h u_interp_h (
      .clk              (clk),
      .rst_n            (rst_n),
      .promote          (row_zero),
      .pending_phase    (pending_phase_x[k]),
      .pixels           (pixels),
      .chunk_valid      (chunk_valid),
      .chunk            (chunk),
      .footprint_row    (footprint_row),
      .horizontal       (horizontal),
      .horizontal_valid (horizontal_valid),
      .horizontal_chunk (horizontal_chunk),
      .horizontal_row   (horizontal_row)
    );

    interp_v u_interp_v (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .batch_start      (first_line[PHASE_Y_TAP]),
      .active_phase     (active_phase_y[k]),
      .horizontal       (horizontal),
      .horizontal_valid (horizontal_valid),
      .horizontal_chunk (horizontal_chunk),
      .horizontal_row   (horizontal_row),
      .vertical         (vertical),
      .vertical_valid   (vertical_valid),
      .vertical_chunk   (vertical_chunk),
      .vertical_row     (vertical_row)
    );
  end

  // --------------------------------------------------------------------------
  // Average, SATD and cost
  // --------------------------------------------------------------------------

  logic [7:0]  average [FILTER_PIXELS];
  logic        average_valid;
  logic [1:0]  average_chunk;
  logic [2:0]  average_row;
  logic [14:0] satd_value;

  compound_avg u_average (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .batch_start     (first_line[ORDER_TAP]),
    .active_dy0      (active_dy[0]),
    .active_dy1      (active_dy[1]),
    .vertical0       (g_reference[0].vertical),
    .vertical0_valid (g_reference[0].vertical_valid),
    .vertical0_chunk (g_reference[0].vertical_chunk),
    .vertical0_row   (g_reference[0].vertical_row),
    .vertical1       (g_reference[1].vertical),
    .vertical1_valid (g_reference[1].vertical_valid),
    .vertical1_chunk (g_reference[1].vertical_chunk),
    .vertical1_row   (g_reference[1].vertical_row),
    .average         (average),
    .average_valid   (average_valid),
    .average_chunk   (average_chunk),
    .average_row     (average_row)
  );

  satd u_satd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .source_load   (first_line[SOURCE_TAP]),
    .source        (active_source),
    .average       (average),
    .average_valid (average_valid),
    .average_chunk (average_chunk),
    .average_row   (average_row),
    .column_start  (last_line[COLUMN_TAP]),
    .satd_value    (satd_value)
  );

  cost_calc u_cost (
    .clk            (clk),
    .rst_n          (rst_n),
    .pending_mvd0_x (mvd0_x),
    .pending_mvd0_y (mvd0_y),
    .pending_lambda (lambda),
    .pending_rates  (rates),
    .promote        (row_zero),
    .batch_end      (row_last),
    .active_scored  (active_scored),
    .result_strobe  (last_line[RESULT_TAP]),
    .satd_value     (satd_value),
    .result_valid   (result_valid),
    .result_scored  (result_scored),
    .result_cost    (result_cost),
    .result_satd    (result_satd)
  );

endmodule
