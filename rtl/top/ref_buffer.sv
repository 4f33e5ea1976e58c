// ============================================================================
// ref_buffer.sv : reference window macros and capture registers
// ============================================================================

module ref_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             read_valid,
  input  logic [4:0]       read_row,
  input  logic [7:0][7:0]  read_address,
  input  logic [1:0]       read_rotate0,
  input  logic [1:0]       read_rotate1,
  input  logic             write_valid,
  input  logic             write_window,
  input  logic [7:0]       write_address,
  input  logic [255:0]     write_data,

  output logic             capture_valid,
  output logic [4:0]       capture_row,
  output logic [511:0]     capture_data
);

  // ------------------------------------------------------------------------
  // Macro input registers
  // ------------------------------------------------------------------------

  logic [7:0][7:0] address_q;
  logic [7:0]      write_enable_q;
  logic [7:0]      chip_enable_q;
  logic [255:0]    write_data_q;
  logic            write_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_q <= 8'd0;
      chip_enable_q  <= 8'd0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        write_enable_q[macro] <= write_valid & (write_window == (macro >= 4));
        chip_enable_q[macro]  <= read_valid | (write_valid & (write_window == (macro >= 4)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      address_q[macro] <= read_valid ? read_address[macro] : write_address;
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= write_data;
  end

  // ------------------------------------------------------------------------
  // Macros, window 0 in 0 to 3 and window 1 in 4 to 7
  // ------------------------------------------------------------------------

  logic [63:0] read_data [8];

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable_q[macro]),
      .write_enable (write_enable_q[macro]),
      .address      (address_q[macro]),
      .write_data   (write_data_q[64*(macro%4) +: 64]),
      .read_data    (read_data[macro])
    );
  end

  // ------------------------------------------------------------------------
  // Read side band, one stage per cycle of the macro
  // ------------------------------------------------------------------------

  logic       issued_valid;
  logic [4:0] issued_row;
  logic [1:0] issued_rotate0;
  logic [1:0] issued_rotate1;
  logic       read_out_valid;
  logic [4:0] read_out_row;
  logic [1:0] read_out_rotate0;
  logic [1:0] read_out_rotate1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_valid   <= 1'b0;
      read_out_valid <= 1'b0;
      capture_valid  <= 1'b0;
    end else begin
      issued_valid   <= read_valid;
      read_out_valid <= issued_valid;
      capture_valid  <= read_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_row       <= read_row;
    issued_rotate0   <= read_rotate0;
    issued_rotate1   <= read_rotate1;
    read_out_row     <= issued_row;
    read_out_rotate0 <= issued_rotate0;
    read_out_rotate1 <= issued_rotate1;
    capture_row      <= read_out_row;
  end

  // ------------------------------------------------------------------------
  // Word rotation and capture
  // ------------------------------------------------------------------------

  logic [511:0] rotated;
  logic         capture_clk;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      rotated[64*word +: 64]       = read_data[{1'b0, 2'(word) + read_out_rotate0}];
      rotated[256 + 64*word +: 64] = read_data[{1'b1, 2'(word) + read_out_rotate1}];
    end
  end

  // Loads only on a read, because the macro output is unknown after a cycle
  // without chip enable
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_out_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= rotated;
  end

endmodule
