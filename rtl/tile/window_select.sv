// ============================================================================
// window_select.sv : footprint row pick of 13 pixels from 32
// ============================================================================

module window_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_beat,
  input  logic         row_zero,
  input  logic [4:0]   row,
  input  logic [255:0] row_data,
  input  logic [4:0]   pending_dx,
  input  logic [4:0]   pending_dy,
  input  logic [4:0]   active_dx,
  input  logic [4:0]   active_dy,
  output logic [7:0]   pixels [13],
  output logic         chunk_valid,
  output logic [1:0]   chunk,
  output logic [3:0]   footprint_row
);

  import me_pkg::*;

  // Row 0 is picked with the offsets of the context that it promotes
  logic [4:0]   offset_x;
  logic [4:0]   offset_y;
  logic [4:0]   row_offset;
  logic         hit;
  logic [255:0] shifted;

  assign offset_x   = row_zero ? pending_dx : active_dx;
  assign offset_y   = row_zero ? pending_dy : active_dy;
  assign row_offset = row - offset_y;
  assign hit        = row_beat && row >= offset_y && row_offset <= 5'd12;
  assign shifted    = row_data >> {offset_x, 3'b000};

  // --------------------------------------------------------------------------
  // Pixel register
  // --------------------------------------------------------------------------

  // The register moves down by FILTER_PIXELS pixels every cycle, so that
  // each chunk of a row finds its first pixel at position 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 13; i++) begin
      if (hit) begin
        pixels[i] <= shifted[8*i +: 8];
      end else if (i + FILTER_PIXELS < 13) begin
        pixels[i] <= pixels[i + FILTER_PIXELS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chunk sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (hit) begin
      chunk_valid <= 1'b1;
    end else if (chunk == 2'(ROW_CYCLES - 1)) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      chunk         <= 2'd0;
      footprint_row <= row_offset[3:0];
    end else if (chunk_valid) begin
      chunk <= chunk + 2'd1;
    end
  end

endmodule
