// ============================================================================
// candidate_gen.sv : candidate vectors, batch windows and scored mask
// ============================================================================

module candidate_gen
  import me_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                job_pending,
  input  logic [68:0]         job_descriptor,
  input  logic [511:0]        job_source,
  output logic                job_pop,
  input  logic                credit_available,
  input  logic [15:0][7:0]    pattern,

  output logic                plan_valid,
  output logic                plan_empty,
  output logic                plan_invalid,
  output logic                plan_last,
  output logic                plan_batch,
  output logic                plan_release,
  output logic [3:0]          plan_tag,
  output logic signed [12:0]  plan_centre_x,
  output logic signed [12:0]  plan_centre_y,
  output logic [3:0]          plan_group0,
  output logic [5:0]          plan_oy0,
  output logic [3:0]          plan_group1,
  output logic [5:0]          plan_oy1,
  output logic [5:0]          plan_rows,
  output logic [7:0]          plan_mask,
  input  logic                plan_take,
  input  logic                plan_context_sent,

  output logic [511:0]        context_source,
  output logic [277:0]        context_fields
);

  localparam int DELAY = SCALER_LATENCY;

  // ------------------------------------------------------------------------
  // Job registers
  // ------------------------------------------------------------------------

  logic        job_active;
  logic        job_batch;
  logic [1:0]  centre_wait;
  logic        busy;
  logic        context_free;
  logic        batch_start;
  logic        job_invalid;
  logic [68:0] job;
  logic        job_clk;

  assign context_free = ~plan_valid | plan_empty | plan_context_sent;
  assign job_pop      = ~job_active & ~busy & job_pending & credit_available & context_free;
  assign batch_start  = job_active & (centre_wait == 2'd0) & ~busy & context_free;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_pop),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job            <= job_descriptor;
    context_source <= job_source;
  end

  // Descriptor fields
  logic [6:0]         p0_x;
  logic [5:0]         p0_y;
  logic [6:0]         p1_x;
  logic [5:0]         p1_y;
  logic signed [11:0] raw_centre_x;
  logic signed [11:0] raw_centre_y;
  logic signed [5:0]  td0;
  logic signed [5:0]  td1;
  logic [1:0]         batches;
  logic [3:0]         tag;
  logic               release_flag;

  assign p0_x         = job[6:0];
  assign p0_y         = job[12:7];
  assign p1_x         = job[19:13];
  assign p1_y         = job[25:20];
  assign raw_centre_x = job[37:26];
  assign raw_centre_y = job[49:38];
  assign td0          = job[55:50];
  assign td1          = job[61:56];
  assign batches      = job[63:62];
  assign tag          = job[67:64];
  assign release_flag = job[68];

  assign job_invalid = (td0 == 6'sd0) | (td0 == -6'sd32)
                     | (td1 == 6'sd0) | (td1 == -6'sd32)
                     | (batches == 2'd0) | (batches == 2'd3);

  // ------------------------------------------------------------------------
  // Snapped centre
  // ------------------------------------------------------------------------

  logic signed [12:0] centre_x;
  logic signed [12:0] centre_y;

  candidate_mvd u_centre_x (
    .clk    (clk),
    .centre (13'(raw_centre_x)),
    .entry  (4'sd0),
    .mvd    (centre_x)
  );

  candidate_mvd u_centre_y (
    .clk    (clk),
    .centre (13'(raw_centre_y)),
    .entry  (4'sd0),
    .mvd    (centre_y)
  );

  // ------------------------------------------------------------------------
  // Batch control
  // ------------------------------------------------------------------------

  logic       gen_batch;
  logic       gen_last;
  logic       feeding;
  logic [2:0] feed_index;
  logic       invalid_pending;
  logic       w1_valid;
  logic       plan_load;

  assign plan_load = (w1_valid | invalid_pending) & (~plan_valid | plan_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_active      <= 1'b0;
      job_batch       <= 1'b0;
      centre_wait     <= 2'd0;
      busy            <= 1'b0;
      feeding         <= 1'b0;
      feed_index      <= 3'd0;
      invalid_pending <= 1'b0;
      gen_batch       <= 1'b0;
      gen_last        <= 1'b0;
    end else begin
      if (centre_wait != 2'd0) begin
        centre_wait <= centre_wait - 2'd1;
      end

      if (job_pop) begin
        job_active  <= 1'b1;
        job_batch   <= 1'b0;
        centre_wait <= 2'd2;
      end else if (batch_start) begin
        busy      <= 1'b1;
        gen_batch <= job_batch;
        gen_last  <= job_invalid | job_batch | (batches == 2'd1);
        if (job_invalid) begin
          invalid_pending <= 1'b1;
          job_active      <= 1'b0;
        end else begin
          feeding    <= 1'b1;
          feed_index <= 3'd0;
          job_batch  <= 1'b1;
          if (job_batch | (batches == 2'd1)) begin
            job_active <= 1'b0;
          end
        end
      end

      if (feeding) begin
        feed_index <= feed_index + 3'd1;
        if (feed_index == 3'd7) begin
          feeding <= 1'b0;
        end
      end

      if (plan_load) begin
        busy            <= 1'b0;
        invalid_pending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Candidate MVD0
  // ------------------------------------------------------------------------

  logic [7:0]         entry;
  logic signed [12:0] mvd0_x;
  logic signed [12:0] mvd0_y;

  assign entry = pattern[{gen_batch, feed_index}];

  candidate_mvd u_mvd0_x (
    .clk    (clk),
    .centre (centre_x),
    .entry  (entry[3:0]),
    .mvd    (mvd0_x)
  );

  candidate_mvd u_mvd0_y (
    .clk    (clk),
    .centre (centre_y),
    .entry  (entry[7:4]),
    .mvd    (mvd0_y)
  );

  // Candidate valid and index, one stage a cycle
  logic [DELAY+1:0] pipe_valid;
  logic [2:0]       pipe_index [DELAY+2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DELAY:0], feeding};
    end
  end

  always_ff @(posedge clk) begin
    pipe_index[0] <= feed_index;
    for (int stage = 1; stage < DELAY + 2; stage++) begin
      pipe_index[stage] <= pipe_index[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // MVD1 by scaling
  // ------------------------------------------------------------------------

  logic signed [MVD1_BITS-1:0] mvd1_x;
  logic signed [MVD1_BITS-1:0] mvd1_y;
  logic signed [12:0]          delayed_x [DELAY];
  logic signed [12:0]          delayed_y [DELAY];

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

  always_ff @(posedge clk) begin
    delayed_x[0] <= mvd0_x;
    delayed_y[0] <= mvd0_y;
    for (int stage = 1; stage < DELAY; stage++) begin
      delayed_x[stage] <= delayed_x[stage-1];
      delayed_y[stage] <= delayed_y[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Footprint corners and window test
  // ------------------------------------------------------------------------

  logic signed [11:0] corner_x0;
  logic signed [11:0] corner_y0;
  logic signed [16:0] corner_x1;
  logic signed [16:0] corner_y1;
  logic               loaded;

  assign corner_x0 = 12'(signed'({1'b0, p0_x})) + 12'(delayed_x[DELAY-1] >>> 3) - 12'sd2;
  assign corner_y0 = 12'(signed'({1'b0, p0_y})) + 12'(delayed_y[DELAY-1] >>> 3) - 12'sd2;
  assign corner_x1 = 17'(signed'({1'b0, p1_x})) + 17'(mvd1_x >>> 3) - 17'sd2;
  assign corner_y1 = 17'(signed'({1'b0, p1_y})) + 17'(mvd1_y >>> 3) - 17'sd2;

  assign loaded = (corner_x0 >= 12'sd0) & (corner_x0 <= 12'sd115)
                & (corner_y0 >= 12'sd0) & (corner_y0 <= 12'sd51)
                & (corner_x1 >= 17'sd0) & (corner_x1 <= 17'sd115)
                & (corner_y1 >= 17'sd0) & (corner_y1 <= 17'sd51);

  logic               s_valid;
  logic [2:0]         s_index;
  logic               s_inside;
  logic [6:0]         s_x0;
  logic [5:0]         s_y0;
  logic [6:0]         s_x1;
  logic [5:0]         s_y1;
  logic [25:0]        s_mvd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= pipe_valid[DELAY+1];
    end
  end

  always_ff @(posedge clk) begin
    s_index  <= pipe_index[DELAY+1];
    s_inside <= loaded;
    s_x0     <= corner_x0[6:0];
    s_y0     <= corner_y0[5:0];
    s_x1     <= corner_x1[6:0];
    s_y1     <= corner_y1[5:0];
    s_mvd0   <= {delayed_y[DELAY-1], delayed_x[DELAY-1]};
  end

  // ------------------------------------------------------------------------
  // Candidate store and window extent
  // ------------------------------------------------------------------------

  logic [25:0] store_mvd0   [8];
  logic [6:0]  store_x0     [8];
  logic [5:0]  store_y0     [8];
  logic [6:0]  store_x1     [8];
  logic [5:0]  store_y1     [8];
  logic [7:0]  store_inside;

  for (genvar slot = 0; slot < 8; slot++) begin : g_store
    logic        slot_clk;
    logic [25:0] slot_mvd0;
    logic [6:0]  slot_x0;
    logic [5:0]  slot_y0;
    logic [6:0]  slot_x1;
    logic [5:0]  slot_y1;
    logic        slot_inside;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (s_valid & (s_index == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_mvd0   <= s_mvd0;
      slot_x0     <= s_x0;
      slot_y0     <= s_y0;
      slot_x1     <= s_x1;
      slot_y1     <= s_y1;
      slot_inside <= s_inside;
    end

    assign store_mvd0[slot]   = slot_mvd0;
    assign store_x0[slot]     = slot_x0;
    assign store_y0[slot]     = slot_y0;
    assign store_x1[slot]     = slot_x1;
    assign store_y1[slot]     = slot_y1;
    assign store_inside[slot] = slot_inside;
  end

  logic [6:0] min_x0;
  logic [6:0] min_x1;
  logic [5:0] min_y0;
  logic [5:0] min_y1;
  logic [5:0] max_y0;
  logic [5:0] max_y1;
  logic       any_inside;
  logic       extent_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extent_done <= 1'b0;
    end else begin
      extent_done <= s_valid & (s_index == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      min_x0     <= 7'd127;
      min_x1     <= 7'd127;
      min_y0     <= 6'd63;
      min_y1     <= 6'd63;
      max_y0     <= 6'd0;
      max_y1     <= 6'd0;
      any_inside <= 1'b0;
    end else if (s_valid & s_inside) begin
      any_inside <= 1'b1;
      if (s_x0 < min_x0) begin
        min_x0 <= s_x0;
      end
      if (s_x1 < min_x1) begin
        min_x1 <= s_x1;
      end
      if (s_y0 < min_y0) begin
        min_y0 <= s_y0;
      end
      if (s_y1 < min_y1) begin
        min_y1 <= s_y1;
      end
      if (s_y0 > max_y0) begin
        max_y0 <= s_y0;
      end
      if (s_y1 > max_y1) begin
        max_y1 <= s_y1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Batch window, rows and scored mask
  // ------------------------------------------------------------------------

  logic       w0_valid;
  logic [3:0] w0_group0;
  logic [3:0] w0_group1;
  logic [5:0] w0_oy0;
  logic [5:0] w0_oy1;
  logic [7:0] w0_limit_x0;
  logic [7:0] w0_limit_x1;
  logic [5:0] w0_spread0;
  logic [5:0] w0_spread1;
  logic       w0_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w0_valid <= 1'b0;
    end else begin
      w0_valid <= extent_done;
    end
  end

  always_ff @(posedge clk) begin
    w0_group0   <= min_x0[6:3];
    w0_group1   <= min_x1[6:3];
    w0_oy0      <= min_y0;
    w0_oy1      <= min_y1;
    w0_limit_x0 <= {1'b0, min_x0[6:3], 3'd0} + 8'd19;
    w0_limit_x1 <= {1'b0, min_x1[6:3], 3'd0} + 8'd19;
    w0_spread0  <= max_y0 - min_y0;
    w0_spread1  <= max_y1 - min_y1;
    w0_any      <= any_inside;
  end

  logic [5:0] spread;
  logic [4:0] rows_extra;
  logic [4:0] w1_rows_extra;
  logic [7:0] w1_fit_x;
  logic [3:0] w1_group0;
  logic [3:0] w1_group1;
  logic [5:0] w1_oy0;
  logic [5:0] w1_oy1;
  logic       w1_any;

  assign spread = (w0_spread0 > w0_spread1) ? w0_spread0 : w0_spread1;

  // Rows beyond the 13 of a footprint, from 3 (16 rows) to 19 (32 rows)
  always_comb begin
    if (spread < 6'd3) begin
      rows_extra = 5'd3;
    end else if (spread > 6'd19) begin
      rows_extra = 5'd19;
    end else begin
      rows_extra = spread[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w1_valid <= 1'b0;
    end else if (w0_valid) begin
      w1_valid <= 1'b1;
    end else if (plan_load) begin
      w1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w0_valid) begin
      w1_rows_extra <= rows_extra;
      w1_group0     <= w0_group0;
      w1_group1     <= w0_group1;
      w1_oy0        <= w0_oy0;
      w1_oy1        <= w0_oy1;
      w1_any        <= w0_any;
      for (int slot = 0; slot < 8; slot++) begin
        w1_fit_x[slot] <= store_inside[slot]
                          & ({1'b0, store_x0[slot]} <= w0_limit_x0)
                          & ({1'b0, store_x1[slot]} <= w0_limit_x1);
      end
    end
  end

  logic [6:0] limit_y0;
  logic [6:0] limit_y1;
  logic [7:0] mask;

  assign limit_y0 = {1'b0, w1_oy0} + {2'd0, w1_rows_extra};
  assign limit_y1 = {1'b0, w1_oy1} + {2'd0, w1_rows_extra};

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      mask[slot] = w1_fit_x[slot]
                   & ({1'b0, store_y0[slot]} <= limit_y0)
                   & ({1'b0, store_y1[slot]} <= limit_y1);
    end
  end

  // ------------------------------------------------------------------------
  // Plan register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_valid <= 1'b0;
    end else if (plan_load) begin
      plan_valid <= 1'b1;
    end else if (plan_take) begin
      plan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_invalid  <= invalid_pending;
      plan_empty    <= invalid_pending | ~w1_any;
      plan_last     <= gen_last;
      plan_batch    <= gen_batch;
      plan_release  <= release_flag & gen_last;
      plan_tag      <= tag;
      plan_centre_x <= centre_x;
      plan_centre_y <= centre_y;
      plan_group0   <= w1_group0;
      plan_oy0      <= w1_oy0;
      plan_group1   <= w1_group1;
      plan_oy1      <= w1_oy1;
      plan_rows     <= {1'b0, w1_rows_extra} + 6'd13;
      plan_mask     <= invalid_pending ? 8'd0 : mask;
    end
  end

  // ------------------------------------------------------------------------
  // Context C1 fields
  // ------------------------------------------------------------------------

  for (genvar slot = 0; slot < 8; slot++) begin : g_context
    assign context_fields[26*slot +: 26] = store_mvd0[slot];
  end

  assign context_fields[214:208] = p0_x;
  assign context_fields[220:215] = p0_y;
  assign context_fields[227:221] = p1_x;
  assign context_fields[233:228] = p1_y;
  assign context_fields[239:234] = td0;
  assign context_fields[245:240] = td1;
  assign context_fields[252:246] = {plan_group0, 3'd0};
  assign context_fields[258:253] = plan_oy0;
  assign context_fields[265:259] = {plan_group1, 3'd0};
  assign context_fields[271:266] = plan_oy1;
  assign context_fields[277:272] = plan_rows;

endmodule
