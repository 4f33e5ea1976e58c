// ============================================================================
// context_lead.sv : context beats ahead of row 0 on the tile buses
// ============================================================================

module context_lead
  import me_pkg::*;
(
  input  logic                   reset_n,
  input  logic                   ref_valid,
  input  logic                   ref_first,
  input  logic [255:0]           ref_data,
  input  logic                   plan_valid,
  input  logic                   plan_empty,
  input  logic                   plan_release,
  input  logic [3:0]             plan_group0,
  input  logic [5:0]             plan_oy0,
  input  logic [3:0]             plan_group1,
  input  logic [5:0]             plan_oy1,
  input  logic [5:0]             plan_rows,
  input  logic [7:0]             plan_mask,
  input  logic                   flush_request,
  input  logic [511:0]           context_source,
  input  logic [277:0]           context_fields,
  input  logic [LAMBDA_BITS-1:0] lambda,
  input  logic [15:0][7:0]       rate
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

  always_comb begin
    if (edges < 3'd3) begin
      assume (!reset_n);
    end
  end

  // candidate_gen sends batches of 16 to 32 rows
  always_comb begin
    assume (plan_rows >= 6'd16 && plan_rows <= 6'd32);
  end

  // ==========================================================================
  // Window control, buffer and feeder as the top connects them
  // ==========================================================================

  logic              plan_take;
  logic              slot_even;
  logic              context_sent;
  logic              context_ready;
  logic              read_valid;
  logic [4:0]        read_row;
  logic [7:0][7:0]   read_address;
  logic [1:0]        read_rotate0;
  logic [1:0]        read_rotate1;
  logic              write_valid;
  logic              write_window;
  logic [7:0]        write_address;
  logic [255:0]      write_data;
  logic              capture_valid;
  logic [4:0]        capture_row;
  logic [511:0]      capture_data;
  logic [3:0]        bus_valid;
  logic [3:0][1:0]   bus_kind;
  logic [3:0][4:0]   bus_row;
  logic [3:0][511:0] bus_data;

  window_ctrl u_window_ctrl (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .ref_valid     (ref_valid),
    .ref_ready     (),
    .ref_first     (ref_first),
    .ref_data      (ref_data),
    .framing_error (),
    .plan_valid    (plan_valid),
    .plan_empty    (plan_empty),
    .plan_release  (plan_release),
    .plan_group0   (plan_group0),
    .plan_oy0      (plan_oy0),
    .plan_group1   (plan_group1),
    .plan_oy1      (plan_oy1),
    .plan_rows     (plan_rows),
    .context_ready (context_ready),
    .plan_take     (plan_take),
    .slot_even     (slot_even),
    .flush_request (flush_request),
    .flush_done    (),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_address  (read_address),
    .read_rotate0  (read_rotate0),
    .read_rotate1  (read_rotate1),
    .write_valid   (write_valid),
    .write_window  (write_window),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ref_buffer u_ref_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_address  (read_address),
    .read_rotate0  (read_rotate0),
    .read_rotate1  (read_rotate1),
    .write_valid   (write_valid),
    .write_window  (write_window),
    .write_address (write_address),
    .write_data    (write_data),
    .capture_valid (capture_valid),
    .capture_row   (capture_row),
    .capture_data  (capture_data)
  );

  feeder u_feeder (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .slot_even      (slot_even),
    .plan_valid     (plan_valid),
    .plan_empty     (plan_empty),
    .plan_take      (plan_take),
    .plan_mask      (plan_mask),
    .context_source (context_source),
    .context_fields (context_fields),
    .lambda         (lambda),
    .rate           (rate),
    .context_sent   (context_sent),
    .context_ready  (context_ready),
    .capture_valid  (capture_valid),
    .capture_row    (capture_row),
    .capture_data   (capture_data),
    .bus_valid      (bus_valid),
    .bus_kind       (bus_kind),
    .bus_row        (bus_row),
    .bus_data       (bus_data)
  );

  // ==========================================================================
  // Rule at the band register
  // ==========================================================================

  // History of beats entering the band register. A reset drops the beat
  // that it meets, and no beat before a reset counts after it.
  logic       c1_event;
  logic       row_zero_event;
  logic       c1_seen  = 1'b0;
  logic [3:0] since_c1 = 4'd0;

  assign c1_event       = u_feeder.inject && u_feeder.inject_c1;
  assign row_zero_event = capture_valid && capture_row == 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c1_seen  <= 1'b0;
      since_c1 <= 4'd0;
    end else if (c1_event) begin
      c1_seen  <= 1'b1;
      since_c1 <= 4'd0;
    end else begin
      if (row_zero_event) begin
        c1_seen <= 1'b0;
      end
      if (since_c1 != 4'd15) begin
        since_c1 <= since_c1 + 4'd1;
      end
    end
  end

  logic checking;

  assign checking = edges >= 3'd3;

  // Row 0 enters at least 8 cycles after a C1 beat, with no row 0 between
  always_comb begin
    if (checking && reset_n && row_zero_event) begin
      assert (c1_seen && since_c1 >= 4'd7);
    end
  end

  // Steps of the argument, which k-induction needs as well
  always_comb begin
    if (checking) begin
      assert (u_feeder.age <= 4'd8);
      assert (u_feeder.context_sent || u_feeder.age == 4'd0);
      assert (!u_feeder.context_sent || (c1_seen && since_c1 >= u_feeder.age));
      assert (!u_feeder.row0_pending || (!u_feeder.context_sent && !u_feeder.sent_c0));
      assert (!u_window_ctrl.batch_active
              || (u_window_ctrl.batch_row != 5'd0
                  && {1'b0, u_window_ctrl.batch_row} < u_window_ctrl.batch_rows
                  && u_window_ctrl.batch_rows >= 6'd16 && u_window_ctrl.batch_rows <= 6'd32));
      assert (!(u_ref_buffer.issued_valid && u_ref_buffer.issued_row == 5'd0) || u_feeder.row0_pending);
      assert (!(u_ref_buffer.read_out_valid && u_ref_buffer.read_out_row == 5'd0) || u_feeder.row0_pending);
      assert (!row_zero_event || u_feeder.row0_pending);
    end
  end

  // A batch needs full strips, which take 128 reference beats and lie
  // beyond the reach of a cover, so the cover stops at the context lead
  always_comb begin
    cover (checking && reset_n && u_feeder.context_ready && since_c1 == 4'd8);
  end

  // ==========================================================================
  // Band register to the tile buses
  // ==========================================================================

  // Every repeater bank repeats the band register one cycle later, so the
  // rule holds on each bus two cycles after the band register's input
  logic       band_expected_valid;
  logic [1:0] band_expected_kind;
  logic [4:0] band_expected_row;

  always_ff @(posedge clk) begin
    band_expected_valid <= reset_n && (capture_valid || u_feeder.inject);
    band_expected_kind  <= capture_valid ? BEAT_ROW : (u_feeder.inject_c1 ? BEAT_C1 : BEAT_C0);
    band_expected_row   <= capture_row;
  end

  always_comb begin
    if (checking) begin
      assert (u_feeder.band_valid == band_expected_valid);
      if (u_feeder.band_valid) begin
        assert (u_feeder.band_kind == band_expected_kind);
        if (u_feeder.band_kind == BEAT_ROW) begin
          assert (u_feeder.band_row == band_expected_row);
        end
      end
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic       bus_expected_valid;
    logic [1:0] bus_expected_kind;
    logic [4:0] bus_expected_row;

    always_ff @(posedge clk) begin
      bus_expected_valid <= reset_n && u_feeder.band_valid;
      bus_expected_kind  <= u_feeder.band_kind;
      bus_expected_row   <= u_feeder.band_row;
    end

    always_comb begin
      if (checking) begin
        assert (bus_valid[column] == bus_expected_valid);
        if (bus_valid[column]) begin
          assert (bus_kind[column] == bus_expected_kind);
          assert (bus_row[column] == bus_expected_row);
        end
      end
    end
  end

endmodule
