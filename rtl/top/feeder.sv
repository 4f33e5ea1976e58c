// ============================================================================
// feeder.sv : broadcast bus, context beats and repeater banks
// ============================================================================

module feeder
  import me_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                slot_even,
  input  logic                plan_valid,
  input  logic                plan_empty,
  input  logic                plan_take,
  input  logic [7:0]          plan_mask,
  input  logic [511:0]        context_source,
  input  logic [277:0]        context_fields,
  input  logic [LAMBDA_BITS-1:0] lambda,
  input  logic [15:0][7:0]    rate,
  output logic                context_sent,
  output logic                context_ready,

  input  logic                capture_valid,
  input  logic [4:0]          capture_row,
  input  logic [511:0]        capture_data,

  output logic [3:0]          bus_valid,
  output logic [3:0][1:0]     bus_kind,
  output logic [3:0][4:0]     bus_row,
  output logic [3:0][511:0]   bus_data
);

  // ------------------------------------------------------------------------
  // Context beats
  // ------------------------------------------------------------------------

  logic       sent_c0;
  logic [3:0] age;
  logic       inject;
  logic       inject_c1;

  // A tile takes the last context it has seen when row 0 arrives, so the
  // next batch's context must not pass the current batch's row 0
  logic row0_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row0_pending <= 1'b0;
    end else if (plan_take & ~plan_empty) begin
      row0_pending <= 1'b1;
    end else if (capture_valid & (capture_row == 5'd0)) begin
      row0_pending <= 1'b0;
    end
  end

  // Row beats reach the repeaters in cycles with slot_even low, so context
  // beats take the cycles with slot_even high.
  assign inject    = plan_valid & ~plan_empty & ~context_sent & ~row0_pending & slot_even & ~capture_valid;
  assign inject_c1 = sent_c0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_c0      <= 1'b0;
      context_sent <= 1'b0;
      age          <= 4'd0;
    end else if (plan_take) begin
      sent_c0      <= 1'b0;
      context_sent <= 1'b0;
      age          <= 4'd0;
    end else begin
      if (inject) begin
        sent_c0      <= 1'b1;
        context_sent <= inject_c1;
      end
      if (context_sent && (age != 4'd8)) begin
        age <= age + 4'd1;
      end
    end
  end

  // Row 0 of the batch is issued eight cycles after C1 at the earliest,
  // which is the lead time the tile's scaler needs
  assign context_ready = context_sent & (age == 4'd8);

  logic [511:0] context_c1;

  assign context_c1 = {86'd0, plan_mask, rate, lambda, context_fields};

  // ------------------------------------------------------------------------
  // Band register
  // ------------------------------------------------------------------------

  logic         load;
  logic [1:0]   kind;
  logic [511:0] data;

  assign load = capture_valid | inject;
  assign kind = capture_valid ? BEAT_ROW : (inject_c1 ? BEAT_C1 : BEAT_C0);

  always_comb begin
    if (capture_valid) begin
      data = capture_data;
    end else if (inject_c1) begin
      data = context_c1;
    end else begin
      data = context_source;
    end
  end

  logic         band_clk;
  logic         band_valid;
  logic [1:0]   band_kind;
  logic [4:0]   band_row;
  logic [511:0] band_data;

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= load;
    end
  end

  always_ff @(posedge band_clk) begin
    band_kind <= kind;
    band_row  <= capture_row;
    band_data <= data;
  end

  // ------------------------------------------------------------------------
  // Repeater banks, one per tile column
  // ------------------------------------------------------------------------

  // Each bank sits in the spine between the north and south tile of its
  // column, whose bus pins face each other across it, so the band register
  // drives pure wire to the spine and each bank drives two nearby tiles
  for (genvar column = 0; column < 4; column++) begin : g_bank
    logic bank_clk;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (band_valid),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bus_valid[column] <= 1'b0;
      end else begin
        bus_valid[column] <= band_valid;
      end
    end

    always_ff @(posedge bank_clk) begin
      bus_kind[column] <= band_kind;
      bus_row[column]  <= band_row;
      bus_data[column] <= band_data;
    end
  end

endmodule
