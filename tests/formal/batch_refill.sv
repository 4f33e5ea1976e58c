// ============================================================================
// batch_refill.sv : order of a batch's own writes and reads in the tile
// ============================================================================

module batch_refill
  import me_pkg::*;
(
  input  logic       clk,
  input  logic       start,
  input  logic [5:0] start_rows,
  input  logic [4:0] start_dy0,
  input  logic [4:0] start_dy1
);

  // ==========================================================================
  // Row sequence
  // ==========================================================================

  // Rows of a batch come in order, ROW_CYCLES cycles apart, and row 0 of a
  // batch comes ROW_CYCLES or more cycles after the last row of the one
  // before (row_spacing). The run starts from a reset anywhere in or after an
  // earlier batch. The checked batch follows after a gap of any length, and
  // one later batch may follow it.
  logic       in_batch;
  logic [4:0] next_row;
  logic [5:0] rows;
  logic [1:0] timer;
  logic [5:0] idle;
  logic [1:0] batch;
  logic [4:0] active_dy [2];
  logic       started = 1'b0;

  logic       row_beat;
  logic [4:0] row;
  logic       row_zero;
  logic       row_last;
  logic       new_batch;

  assign new_batch = !in_batch && timer == 2'd0 && start && batch != 2'd2;
  assign row_beat  = (in_batch && timer == 2'd0) || new_batch;
  assign row       = new_batch ? 5'd0 : next_row;
  assign row_zero  = row_beat && row == 5'd0;
  assign row_last  = row_beat && !row_zero && 6'(row) == rows - 6'd1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (row_beat) begin
      timer    <= 2'(ROW_CYCLES - 1);
      next_row <= row + 5'd1;
      in_batch <= !row_last;
    end else if (timer != 2'd0) begin
      timer <= timer - 2'd1;
    end
    if (new_batch) begin
      rows         <= start_rows;
      active_dy[0] <= start_dy0;
      active_dy[1] <= start_dy1;
      batch        <= batch + 2'd1;
    end
    if (in_batch || row_beat) begin
      idle <= 6'd0;
    end else if (idle != 6'd63) begin
      idle <= idle + 6'd1;
    end
  end

  // Start: anywhere in or after an earlier batch, with no new batch in the
  // cycle of the reset
  always_comb begin
    if (!started) begin
      assume (batch == 2'd0 && !new_batch);
      assume (rows >= 6'd16 && rows <= 6'd32);
      if (in_batch) begin
        assume (next_row != 5'd0 && {1'b0, next_row} < rows && idle == 6'd0);
      end else begin
        assume (next_row == 5'(rows));
        assume (timer == (idle >= 6'd3 ? 2'd0 : 2'(3 - idle)));
      end
    end
    assume (start_rows >= 6'd16 && start_rows <= 6'd32);
  end

  // The checked batch holds a candidate that can be scored in both
  // references, with its footprint inside the batch rows
  always_comb begin
    if (new_batch && batch == 2'd0) begin
      assume (6'(start_dy0) + 6'd12 <= start_rows - 6'd1);
      assume (6'(start_dy1) + 6'd12 <= start_rows - 6'd1);
    end
  end

  // ==========================================================================
  // Batch markers as the tile forms them
  // ==========================================================================

  localparam int PHASE_Y_TAP = 3;
  localparam int ORDER_TAP   = 5;
  localparam int SOURCE_TAP  = 7;
  localparam int COLUMN_TAP  = 10 + ROW_CYCLES;

  logic                rst_n;
  logic [SOURCE_TAP:1] first_line;
  logic [COLUMN_TAP:1] last_line;

  assign rst_n = started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_line <= '0;
      last_line  <= '0;
    end else begin
      first_line <= {first_line[SOURCE_TAP-1:1], row_zero};
      last_line  <= {last_line[COLUMN_TAP-1:1], row_last};
    end
  end

  // ==========================================================================
  // Reference path of the tile
  // ==========================================================================

  // The filters are black boxes, because no asserted signal depends on their
  // values, and the row data are 0 for the same reason
  logic               chunk_valid [2];
  logic [1:0]         chunk [2];
  logic [3:0]         footprint_row [2];
  logic               horizontal_valid [2];
  logic               vertical_valid [2];
  logic signed [13:0] vertical [2][FILTER_PIXELS];
  logic [1:0]         vertical_chunk [2];
  logic [2:0]         vertical_row [2];

  for (genvar k = 0; k < 2; k++) begin : g_reference
    logic [7:0]         pixels [13];
    logic signed [13:0] horizontal [FILTER_PIXELS];
    logic [1:0]         horizontal_chunk;
    logic [3:0]         horizontal_row;

    window_select u_select (
      .clk           (clk),
      .rst_n         (rst_n),
      .row_beat      (row_beat),
      .row_zero      (row_zero),
      .row           (row),
      .row_data      (256'd0),
      .pending_dx    (5'd0),
      .pending_dy    (k == 0 ? start_dy0 : start_dy1),
      .active_dx     (5'd0),
      .active_dy     (active_dy[k]),
      .pixels        (pixels),
      .chunk_valid   (chunk_valid[k]),
      .chunk         (chunk[k]),
      .footprint_row (footprint_row[k])
    );

    interp_h u_interp_h (
      .clk              (clk),
      .rst_n            (rst_n),
      .promote          (row_zero),
      .pending_phase    (3'd0),
      .pixels           (pixels),
      .chunk_valid      (chunk_valid[k]),
      .chunk            (chunk[k]),
      .footprint_row    (footprint_row[k]),
      .horizontal       (horizontal),
      .horizontal_valid (horizontal_valid[k]),
      .horizontal_chunk (horizontal_chunk),
      .horizontal_row   (horizontal_row)
    );

    interp_v u_interp_v (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .batch_start      (first_line[PHASE_Y_TAP]),
      .active_phase     (3'd0),
      .horizontal       (horizontal),
      .horizontal_valid (horizontal_valid[k]),
      .horizontal_chunk (horizontal_chunk),
      .horizontal_row   (horizontal_row),
      .vertical         (vertical[k]),
      .vertical_valid   (vertical_valid[k]),
      .vertical_chunk   (vertical_chunk[k]),
      .vertical_row     (vertical_row[k])
    );
  end

  logic [7:0]  average [FILTER_PIXELS];
  logic        average_valid;
  logic [1:0]  average_chunk;
  logic [2:0]  average_row;
  logic [14:0] satd_value;

  compound_avg u_average (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .batch_start     (first_line[ORDER_TAP]),
    .active_dy0      (active_dy[0]),
    .active_dy1      (active_dy[1]),
    .vertical0       (vertical[0]),
    .vertical0_valid (vertical_valid[0]),
    .vertical0_chunk (vertical_chunk[0]),
    .vertical0_row   (vertical_row[0]),
    .vertical1       (vertical[1]),
    .vertical1_valid (vertical_valid[1]),
    .vertical1_chunk (vertical_chunk[1]),
    .vertical1_row   (vertical_row[1]),
    .average         (average),
    .average_valid   (average_valid),
    .average_chunk   (average_chunk),
    .average_row     (average_row)
  );

  satd u_satd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .source_load   (first_line[SOURCE_TAP]),
    .source        (512'd0),
    .average       (average),
    .average_valid (average_valid),
    .average_chunk (average_chunk),
    .average_row   (average_row),
    .column_start  (last_line[COLUMN_TAP]),
    .satd_value    (satd_value)
  );

  // ==========================================================================
  // Checked batch
  // ==========================================================================

  // Cycles since its row 0, exact up to 255, and cycles since its last row,
  // which only matter up to 16. The batch's offsets and row count are kept
  // for the steps below, since the later batch replaces active_dy.
  logic       begun = 1'b0;
  logic       ended = 1'b0;
  logic [7:0] since_zero;
  logic [4:0] since_last;
  logic [4:0] own_dy [2];
  logic [5:0] own_rows;

  always_ff @(posedge clk) begin
    if (new_batch && batch == 2'd0) begin
      begun      <= 1'b1;
      since_zero <= 8'd1;
      own_dy[0]  <= start_dy0;
      own_dy[1]  <= start_dy1;
      own_rows   <= start_rows;
    end else if (since_zero != 8'd255) begin
      since_zero <= since_zero + 8'd1;
    end
    if (begun && !ended && row_last) begin
      ended      <= 1'b1;
      since_last <= 5'd1;
    end else if (since_last != 5'd16) begin
      since_last <= since_last + 5'd1;
    end
  end

  // An event of a stage belongs to the checked batch from the stated cycle
  // after its row 0 up to the same cycle after its last row
  function automatic logic own(input int lead);
    return begun && since_zero >= 8'(lead) && (!ended || since_last <= 5'(lead + ROW_CYCLES - 1));
  endfunction

  // ==========================================================================
  // Filter windows: 20 chunks of the batch ahead of every vertical result
  // ==========================================================================

  // The wrong run claims the window after 21 chunks
`ifndef WINDOW_CHUNKS
  `define WINDOW_CHUNKS 5 * ROW_CYCLES
`endif

  logic [4:0] taken [2];
  logic       window_full_q [2];
  logic       window_full_qq [2];

  for (genvar k = 0; k < 2; k++) begin : g_window
    always_ff @(posedge clk) begin
      if (!begun) begin
        taken[k] <= 5'd0;
      end else if (horizontal_valid[k] && own(3) && taken[k] != 5'd31) begin
        taken[k] <= taken[k] + 5'd1;
      end
      window_full_q[k]  <= taken[k] >= 5'(`WINDOW_CHUNKS);
      window_full_qq[k] <= window_full_q[k];
    end

    always_comb begin
      if (vertical_valid[k] && own(5)) begin
        assert (window_full_qq[k]);
      end
    end
  end

  // ==========================================================================
  // Row buffer: the watched entry written by the batch before it is read
  // ==========================================================================

  logic [4:0] watched_entry;
  logic [2:0] watched_row;
  logic       written;

  batch_refill_values u_values (
    .entry     (watched_entry),
    .store_row (watched_row)
  );

  always_ff @(posedge clk) begin
    if (!begun) begin
      written <= 1'b0;
    end else if (u_average.early_valid && own(5) && u_average.write_entry == watched_entry) begin
      written <= 1'b1;
    end
  end

  // The wrong run does not accept a partner passed by in the cycle of its
  // write, whose entry is written only at the end of that cycle
`ifdef NO_BYPASS
  localparam logic BYPASS_COUNTS = 1'b0;
`else
  localparam logic BYPASS_COUNTS = 1'b1;
`endif

  always_comb begin
    if (u_average.late_valid && own(5) && u_average.read_entry == watched_entry) begin
      assert ((BYPASS_COUNTS && u_average.bypass) || written);
    end
  end

  // ==========================================================================
  // SATD: source loaded ahead of the averages, the watched store row refilled
  // ==========================================================================

  logic       loaded;
  logic [2:0] fresh;
  logic       row_fresh [1:3];
  logic       store_fresh;

  always_ff @(posedge clk) begin
    if (!begun) begin
      loaded <= 1'b0;
      fresh  <= 3'd0;
    end else begin
      if (first_line[SOURCE_TAP] && own(7)) begin
        loaded <= 1'b1;
      end
      if (average_valid && own(7) && loaded && fresh != 3'd4) begin
        fresh <= fresh + 3'd1;
      end
    end
    row_fresh[1] <= u_satd.row_ready && fresh >= 3'd4;
    row_fresh[2] <= row_fresh[1];
    row_fresh[3] <= row_fresh[2];
    if (!begun) begin
      store_fresh <= 1'b0;
    end else if (u_satd.row_valid3 && u_satd.row3 == watched_row) begin
      store_fresh <= row_fresh[3];
    end
  end

  // The wrong runs count average chunks from 6 cycles after row 0, where the
  // last chunk of the batch before can still come, and read the store with
  // column_start, one cycle early
`ifndef AVERAGE_LEAD
  `define AVERAGE_LEAD SOURCE_TAP
`endif
`ifndef STORE_READ
  `define STORE_READ COLUMN_TAP + 1
`endif

  always_comb begin
    if (average_valid && own(`AVERAGE_LEAD)) begin
      assert (loaded);
    end
    if (ended && since_last == 5'(`STORE_READ)) begin
      assert (store_fresh);
    end
  end

  // ==========================================================================
  // Steps for induction
  // ==========================================================================

  // Cycle of the current batch counted from its row 0, as the row sequence
  // gives it
  logic [7:0] position;
  logic       checked;
  logic       later;
  logic       early_one;
  logic [4:0] dy_early;
  logic [4:0] dy_late;
  logic       kept;

  assign position  = in_batch ? 8'(ROW_CYCLES * next_row) - 8'(timer)
                              : 8'(ROW_CYCLES * rows) + 8'(idle) - 8'(ROW_CYCLES - 1);
  assign checked   = batch == 2'd1;
  assign later     = batch == 2'd2;
  assign early_one = own_dy[1] < own_dy[0];
  assign dy_early  = early_one ? own_dy[1] : own_dy[0];
  assign dy_late   = early_one ? own_dy[0] : own_dy[1];
  assign kept      = !ended || since_last != 5'd16;

  // Events of a stage that are due by since_zero, from the cycle of the
  // first one, up to a limit
  function automatic logic [7:0] due(input logic [7:0] first, input logic [7:0] limit);
    if (since_zero <= first) begin
      return 8'd0;
    end else if (since_zero - first >= limit) begin
      return limit;
    end else begin
      return since_zero - first;
    end
  endfunction

  always_comb begin
    if (started) begin

      // Row sequence
      assert (rows >= 6'd16 && rows <= 6'd32);
      assert (batch != 2'd3);
      if (in_batch) begin
        assert (next_row != 5'd0 && {1'b0, next_row} < rows && idle == 6'd0);
      end else begin
        assert (next_row == 5'(rows));
        assert (timer == (idle >= 6'd3 ? 2'd0 : 2'(3 - idle)));
      end

      // Cycle counts of the checked batch
      assert (begun == (batch != 2'd0));
      assert (ended == (later || (checked && !in_batch)));
      if (checked) begin
        assert (active_dy[0] == own_dy[0] && active_dy[1] == own_dy[1] && rows == own_rows);
        if (in_batch || idle < 6'd15) begin
          assert (since_zero == position);
        end
        if (!in_batch) begin
          assert (since_last == (idle >= 6'd15 ? 5'd16 : 5'(idle + 1)));
        end
      end
      if (begun) begin
        assert (6'(own_dy[0]) + 6'd12 <= own_rows - 6'd1);
        assert (6'(own_dy[1]) + 6'd12 <= own_rows - 6'd1);
      end
      if (ended && since_last != 5'd16) begin
        assert (since_zero == 8'(ROW_CYCLES * own_rows) - 8'(ROW_CYCLES) + 8'(since_last));
      end
      if (later && since_last != 5'd16) begin
        assert (position + 8'(ROW_CYCLES) <= 8'(since_last));
      end

      // Stage counts of the checked batch. Footprint row f of reference k is
      // picked ROW_CYCLES (dy_k + f) cycles after row 0, and its chunk c
      // leaves the horizontal filter 3 + c, the vertical filter 5 + c and
      // the average unit 7 + c cycles after the pick. A block row is written
      // to the store 14 cycles after the pick of its footprint row.
      if (!begun) begin
        assert (taken[0] == 5'd0 && taken[1] == 5'd0 && !written && !loaded && fresh == 3'd0 && !store_fresh);
      end else if (kept) begin
        assert (8'(taken[0]) == due(8'(ROW_CYCLES * own_dy[0] + 3), 8'd31));
        assert (8'(taken[1]) == due(8'(ROW_CYCLES * own_dy[1] + 3), 8'd31));
        assert (written == (due(8'(ROW_CYCLES * (dy_early + 5 + watched_entry[4:2]) + 5 + watched_entry[1:0]),
                                8'd1) != 8'd0));
        assert (loaded == (since_zero > 8'(SOURCE_TAP)));
        assert (8'(fresh) == due(8'(ROW_CYCLES * (dy_late + 5) + 7), 8'd4));
        assert (store_fresh == (since_zero > 8'(ROW_CYCLES * (dy_late + 5 + watched_row) + 14)));
        if (since_zero > 8'(ORDER_TAP) && (!ended || since_last <= 5'(ORDER_TAP + ROW_CYCLES))) begin
          assert (u_average.late_is_one == !early_one);
        end
      end
    end
  end

endmodule
