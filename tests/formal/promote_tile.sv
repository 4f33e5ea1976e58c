// ============================================================================
// promote_tile.sv : vertical phase copy with inverted promote, one tile
// ============================================================================

module promote_tile
  import me_pkg::*;
(
  input  logic         rst_n,
  input  logic [2:0]   tile_index,
  input  logic         bus_valid,
  input  logic [1:0]   bus_kind,
  input  logic [4:0]   bus_row,
  input  logic [511:0] bus_data
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic       clk;
  logic [2:0] edges = 3'd0;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  // Every bench and the top apply reset before the first beat, and the
  // markers hold no meaning until it has cleared them
  always_comb begin
    if (edges < 3'd3) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Tile
  // ==========================================================================

  me_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_index    (tile_index),
    .bus_valid     (bus_valid),
    .bus_kind      (bus_kind),
    .bus_row       (bus_row),
    .bus_data      (bus_data),
    .result_valid  (),
    .result_scored (),
    .result_cost   (),
    .result_satd   (),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // ==========================================================================
  // Mutant copy
  // ==========================================================================

  // The mutant's register sees the same pending phase and the same promote
  // as the design's, and loads in every cycle but the promoting one
  logic [2:0] mutant_phase;

  always_ff @(posedge clk) begin
    if (!u_tile.row_zero) begin
      mutant_phase <= u_tile.u_scaler.pending_phase0_y;
    end
  end

  // ==========================================================================
  // Bus rule
  // ==========================================================================

  // Row 0 never follows a C1 beat in the next cycle, and two row 0 beats
  // are at least 3 cycles apart. The interface gives 8 cycles after C1 and
  // 16 rows a batch, which the proof of the feeder covers.
  logic       c1_accepted;
  logic [1:0] row_zero_accepted;
  logic       row_zero_beat;

  assign row_zero_beat = bus_valid && bus_kind == BEAT_ROW && bus_row == 5'd0;

  always_ff @(posedge clk) begin
    c1_accepted       <= rst_n && bus_valid && bus_kind == BEAT_C1;
    row_zero_accepted <= {row_zero_accepted[0], rst_n && row_zero_beat};
  end

`ifndef WITHOUT_BUS_RULE
  always_comb begin
    if (c1_accepted || row_zero_accepted != 2'd0) begin
      assume (!row_zero_beat);
    end
  end
`endif

  // ==========================================================================
  // Property
  // ==========================================================================

  // interp_v reads the copy only when its coefficients load, three cycles
  // after row 0
  logic batch_start;

  assign batch_start = edges >= 3'd3 && u_tile.first_line[3];

  always_comb begin
    if (batch_start) begin
      assert (mutant_phase == u_tile.u_scaler.active_phase0_y);
    end
  end

  // A load of a new phase after an earlier one is reachable
  logic       loaded      = 1'b0;
  logic [2:0] loaded_phase;

  always_ff @(posedge clk) begin
    if (batch_start) begin
      loaded       <= 1'b1;
      loaded_phase <= u_tile.u_scaler.active_phase0_y;
    end
  end

  always_comb begin
    cover (loaded && batch_start && u_tile.u_scaler.active_phase0_y != loaded_phase);
  end

endmodule
