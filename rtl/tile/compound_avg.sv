// ============================================================================
// compound_avg.sv : alignment, average and clip of both predictions
// ============================================================================

module compound_avg
  import me_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               batch_start,
  input  logic [4:0]         active_dy0,
  input  logic [4:0]         active_dy1,
  input  logic signed [13:0] vertical0 [FILTER_PIXELS],
  input  logic               vertical0_valid,
  input  logic [1:0]         vertical0_chunk,
  input  logic [2:0]         vertical0_row,
  input  logic signed [13:0] vertical1 [FILTER_PIXELS],
  input  logic               vertical1_valid,
  input  logic [1:0]         vertical1_chunk,
  input  logic [2:0]         vertical1_row,
  output logic [7:0]         average [FILTER_PIXELS],
  output logic               average_valid,
  output logic [1:0]         average_chunk,
  output logic [2:0]         average_row
);

  localparam int ENTRIES    = 8 * ROW_CYCLES;
  localparam int ENTRY_BITS = ENTRIES > 16 ? 5 : 4;

  // --------------------------------------------------------------------------
  // Early and late reference
  // --------------------------------------------------------------------------

  // The reference whose footprint starts on the later bus row sets the pace.
  // The other one is parked in the row buffer until the late one reaches the
  // same block row, up to 19 bus rows later. With equal starts both arrive
  // together and reference 0 passes the buffer by.
  logic late_is_one;

  always_ff @(posedge clk) begin
    if (batch_start) begin
      late_is_one <= active_dy1 >= active_dy0;
    end
  end

  logic signed [13:0] early [FILTER_PIXELS];
  logic               early_valid;
  logic [1:0]         early_chunk;
  logic [2:0]         early_row;
  logic signed [13:0] late [FILTER_PIXELS];
  logic               late_valid;
  logic [1:0]         late_chunk;
  logic [2:0]         late_row;

  always_comb begin
    for (int j = 0; j < FILTER_PIXELS; j++) begin
      early[j] = late_is_one ? vertical0[j] : vertical1[j];
      late[j]  = late_is_one ? vertical1[j] : vertical0[j];
    end
  end

  assign early_valid = late_is_one ? vertical0_valid : vertical1_valid;
  assign early_chunk = late_is_one ? vertical0_chunk : vertical1_chunk;
  assign early_row   = late_is_one ? vertical0_row : vertical1_row;
  assign late_valid  = late_is_one ? vertical1_valid : vertical0_valid;
  assign late_chunk  = late_is_one ? vertical1_chunk : vertical0_chunk;
  assign late_row    = late_is_one ? vertical1_row : vertical0_row;

  // --------------------------------------------------------------------------
  // Row buffer
  // --------------------------------------------------------------------------

  logic signed [13:0] parked [ENTRIES][FILTER_PIXELS];
  logic [ENTRY_BITS-1:0] write_entry;

  assign write_entry = ENTRY_BITS'(early_row * ROW_CYCLES) + ENTRY_BITS'(early_chunk);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic signed [13:0] entry [FILTER_PIXELS];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (early_valid && write_entry == ENTRY_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int j = 0; j < FILTER_PIXELS; j++) begin
        entry[j] <= early[j];
      end
    end

    for (genvar j = 0; j < FILTER_PIXELS; j++) begin : g_pixel
      assign parked[e][j] = entry[j];
    end
  end

  // --------------------------------------------------------------------------
  // Late path and partner registers
  // --------------------------------------------------------------------------

  // The partner is read one cycle ahead of the add, so that the buffer read
  // and the add with clip fall in separate cycles.
  logic signed [13:0]    late_q [FILTER_PIXELS];
  logic                  late_valid_q;
  logic [1:0]            late_chunk_q;
  logic [2:0]            late_row_q;
  logic signed [13:0]    partner_q [FILTER_PIXELS];
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  bypass;

  assign read_entry = ENTRY_BITS'(late_row * ROW_CYCLES) + ENTRY_BITS'(late_chunk);
  assign bypass     = early_valid && write_entry == read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_chunk_q <= late_chunk;
    late_row_q   <= late_row;
    for (int j = 0; j < FILTER_PIXELS; j++) begin
      late_q[j]    <= late[j];
      partner_q[j] <= bypass ? early[j] : parked[read_entry][j];
    end
  end

  // --------------------------------------------------------------------------
  // Average and clip
  // --------------------------------------------------------------------------

  logic signed [14:0] total [FILTER_PIXELS];
  logic signed [9:0]  scaled [FILTER_PIXELS];

  always_comb begin
    for (int j = 0; j < FILTER_PIXELS; j++) begin
      total[j]  = 15'(partner_q[j]) + 15'(late_q[j]) + 15'sd16;
      scaled[j] = 10'(total[j] >>> 5);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_valid <= 1'b0;
    end else begin
      average_valid <= late_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FILTER_PIXELS; j++) begin
      if (scaled[j] < 0) begin
        average[j] <= 8'd0;
      end else if (scaled[j] > 10'sd255) begin
        average[j] <= 8'd255;
      end else begin
        average[j] <= scaled[j][7:0];
      end
    end
    average_chunk <= late_chunk_q;
    average_row   <= late_row_q;
  end

endmodule
