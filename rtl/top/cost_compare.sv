// ============================================================================
// cost_compare.sv : cheapest candidate over tiles and batches
// ============================================================================

module cost_compare
  import me_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic [7:0]                 tile_valid,
  input  logic [7:0]                 tile_scored,
  input  logic [7:0][COST_BITS-1:0]  tile_cost,
  input  logic [7:0][SATD_BITS-1:0]  tile_satd,

  input  logic                       record_push,
  input  logic                       record_empty,
  input  logic                       record_invalid,
  input  logic                       record_last,
  input  logic                       record_batch,
  input  logic [3:0]                 record_tag,
  input  logic signed [12:0]         record_centre_x,
  input  logic signed [12:0]         record_centre_y,

  input  logic [15:0][7:0]           pattern,

  output logic                       result_valid,
  output logic [63:0]                result_data
);

  typedef struct packed {
    logic                 ok;
    logic [COST_BITS-1:0] cost;
    logic [SATD_BITS-1:0] satd;
    logic [2:0]           index;
  } entry_t;

  typedef struct packed {
    logic               empty;
    logic               invalid;
    logic               last;
    logic               batch;
    logic [3:0]         tag;
    logic signed [12:0] centre_x;
    logic signed [12:0] centre_y;
  } record_t;

  // The right operand wins only when it is strictly cheaper, so ties go to
  // the lower candidate index
  function automatic entry_t cheaper(input entry_t left, input entry_t right);
    if (right.ok && (!left.ok || (right.cost < left.cost))) begin
      return right;
    end
    return left;
  endfunction

  // ------------------------------------------------------------------------
  // Tile result registers
  // ------------------------------------------------------------------------

  logic   level0_valid;
  entry_t level0 [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level0_valid <= 1'b0;
    end else begin
      level0_valid <= |tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      level0[tile].ok    <= tile_valid[tile] & tile_scored[tile];
      level0[tile].cost  <= tile_cost[tile];
      level0[tile].satd  <= tile_satd[tile];
      level0[tile].index <= 3'(tile);
    end
  end

  // ------------------------------------------------------------------------
  // Minimum tree over the tiles
  // ------------------------------------------------------------------------

  logic   level1_valid;
  logic   level2_valid;
  logic   level3_valid;
  entry_t level1 [4];
  entry_t level2 [2];
  entry_t level3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
    end else begin
      level1_valid <= level0_valid;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      level1[pair] <= cheaper(level0[2*pair], level0[2*pair+1]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      level2[pair] <= cheaper(level1[2*pair], level1[2*pair+1]);
    end
    level3 <= cheaper(level2[0], level2[1]);
  end

  // ------------------------------------------------------------------------
  // Batch records in issue order
  // ------------------------------------------------------------------------

  record_t    records [8];
  logic [2:0] record_write;
  logic [2:0] record_read;
  logic [3:0] record_count;
  record_t    head;
  logic       head_pop;

  assign head = records[record_read];

  always_ff @(posedge clk) begin
    if (record_push) begin
      records[record_write] <= '{empty:    record_empty,
                                 invalid:  record_invalid,
                                 last:     record_last,
                                 batch:    record_batch,
                                 tag:      record_tag,
                                 centre_x: record_centre_x,
                                 centre_y: record_centre_y};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_write <= 3'd0;
      record_read  <= 3'd0;
      record_count <= 4'd0;
    end else begin
      record_write <= record_write + 3'(record_push);
      record_read  <= record_read + 3'(head_pop);
      record_count <= record_count + 4'(record_push) - 4'(head_pop);
    end
  end

  // A batch that read no rows has no tile results and is taken from the
  // head as soon as it gets there
  assign head_pop = level3_valid | ((record_count != 4'd0) & head.empty);

  // ------------------------------------------------------------------------
  // Running minimum over a job's batches
  // ------------------------------------------------------------------------

  entry_t     batch_best;
  logic [3:0] batch_index;
  logic       batch_wins;
  logic       best_ok;
  logic [COST_BITS-1:0] best_cost;
  logic [SATD_BITS-1:0] best_satd;
  logic [3:0] best_index;

  logic       next_ok;
  logic [COST_BITS-1:0] next_cost;
  logic [SATD_BITS-1:0] next_satd;
  logic [3:0] next_index;

  assign batch_best  = level3;
  assign batch_index = {head.batch, batch_best.index};

  // The earlier batch keeps a tie, as its candidate indices are lower
  assign batch_wins = level3_valid & batch_best.ok
                    & (~head.batch | ~best_ok | (batch_best.cost < best_cost));

  always_comb begin
    if (batch_wins) begin
      next_ok    = 1'b1;
      next_cost  = batch_best.cost;
      next_satd  = batch_best.satd;
      next_index = batch_index;
    end else if (head.batch) begin
      next_ok    = best_ok;
      next_cost  = best_cost;
      next_satd  = best_satd;
      next_index = best_index;
    end else begin
      next_ok    = 1'b0;
      next_cost  = '1;
      next_satd  = '0;
      next_index = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_ok <= 1'b0;
    end else if (head_pop) begin
      best_ok <= next_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      best_cost  <= next_cost;
      best_satd  <= next_satd;
      best_index <= next_index;
    end
  end

  // ------------------------------------------------------------------------
  // Job result and winning MVD0
  // ------------------------------------------------------------------------

  logic                 final_valid;
  logic [1:0]           final_status;
  logic [3:0]           final_tag;
  logic [3:0]           final_index;
  logic [COST_BITS-1:0] final_cost;
  logic [SATD_BITS-1:0] final_satd;
  logic signed [12:0]   final_centre_x;
  logic signed [12:0]   final_centre_y;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= head_pop & head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop & head.last) begin
      final_tag      <= head.tag;
      final_centre_x <= head.centre_x;
      final_centre_y <= head.centre_y;
      if (head.invalid) begin
        final_status <= 2'd2;
        final_index  <= 4'd0;
        final_cost   <= '1;
        final_satd   <= '0;
      end else if (!next_ok) begin
        final_status <= 2'd1;
        final_index  <= 4'd0;
        final_cost   <= '1;
        final_satd   <= '0;
      end else begin
        final_status <= 2'd0;
        final_index  <= next_index;
        final_cost   <= next_cost;
        final_satd   <= next_satd;
      end
    end
  end

  logic [7:0]         entry;
  logic signed [12:0] mvd0_x;
  logic signed [12:0] mvd0_y;

  assign entry = pattern[final_index];

  candidate_mvd u_mvd0_x (
    .clk    (clk),
    .centre (final_centre_x),
    .entry  (entry[3:0]),
    .mvd    (mvd0_x)
  );

  candidate_mvd u_mvd0_y (
    .clk    (clk),
    .centre (final_centre_y),
    .entry  (entry[7:4]),
    .mvd    (mvd0_y)
  );

  // Other fields wait for the two stages of candidate_mvd
  logic [1:0]           delayed_valid;
  logic [1:0]           delayed_status [2];
  logic [3:0]           delayed_tag    [2];
  logic [3:0]           delayed_index  [2];
  logic [COST_BITS-1:0] delayed_cost   [2];
  logic [SATD_BITS-1:0] delayed_satd   [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delayed_valid <= 2'd0;
    end else begin
      delayed_valid <= {delayed_valid[0], final_valid};
    end
  end

  always_ff @(posedge clk) begin
    delayed_status[0] <= final_status;
    delayed_tag[0]    <= final_tag;
    delayed_index[0]  <= final_index;
    delayed_cost[0]   <= final_cost;
    delayed_satd[0]   <= final_satd;
    delayed_status[1] <= delayed_status[0];
    delayed_tag[1]    <= delayed_tag[0];
    delayed_index[1]  <= delayed_index[0];
    delayed_cost[1]   <= delayed_cost[0];
    delayed_satd[1]   <= delayed_satd[0];
  end

  logic scored;

  // A scored winner lies in the window, so its MVD0 fits the result fields
  logic [2:0] unused_mvd0;

  assign unused_mvd0 = {mvd0_x[12], mvd0_y[12:11]};

  assign scored       = (delayed_status[1] == 2'd0);
  assign result_valid = delayed_valid[1];
  assign result_data  = {delayed_cost[1],
                         delayed_satd[1],
                         scored ? mvd0_y[10:0] : 11'd0,
                         scored ? mvd0_x[11:0] : 12'd0,
                         delayed_index[1],
                         delayed_status[1],
                         delayed_tag[1]};

endmodule
