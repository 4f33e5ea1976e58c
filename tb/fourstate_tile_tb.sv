// ============================================================================
// fourstate_tile_tb.sv : unknown tile outputs after reset, gate netlist
// ============================================================================

`timescale 1ns/1ps

module fourstate_tile_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real    CLK_PERIOD_NS = 0.842;
  localparam real    CLK_DRIVE_NS  = 0.1;

  // The top holds the tile in reset for as long as rst_n, at least 8 pclk
  // periods (80 ns), which is 95 clk cycles
  localparam integer RESET_CYCLES  = 96;
  localparam integer ARM_CYCLES    = 48;
  localparam integer TAIL_CYCLES   = 120;
  localparam integer BUS_RECORDS   = 256;
  localparam integer RESULTS       = 2;
  localparam integer REPORT_LIMIT  = 10;
  localparam [2:0]   TILE_INDEX    = 3'd5;

  localparam [7:0]   OP_IDLE       = 8'h00;
  localparam [7:0]   OP_BEAT       = 8'h01;
  localparam [7:0]   OP_END        = 8'hFF;

  // ==========================================================================
  // Ports of the tile
  // ==========================================================================

  reg          clk       = 1'b0;
  reg          rst_n     = 1'b0;
  reg          bus_valid = 1'b0;
  reg  [1:0]   bus_kind  = 2'bxx;
  reg  [4:0]   bus_row   = 5'bxxxxx;
  reg  [511:0] bus_data  = {512{1'bx}};
  wire         result_valid;
  wire         result_scored;
  wire [15:0]  result_cost;
  wire [14:0]  result_satd;
  wire [3:0]   scan_out;

  me_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_index    (TILE_INDEX),
    .bus_valid     (bus_valid),
    .bus_kind      (bus_kind),
    .bus_row       (bus_row),
    .bus_data      (bus_data),
    .result_valid  (result_valid),
    .result_scored (result_scored),
    .result_cost   (result_cost),
    .result_satd   (result_satd),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // A bus record is {op, kind, row, data}, one a clk cycle. Kind, row and
  // data stay unknown until the first beat, as the top's repeater banks
  // have no reset.
  reg [535:0] bus_records [0:BUS_RECORDS-1];
  reg [71:0]  res_records [0:RESULTS];

  // ==========================================================================
  // Verdict
  // ==========================================================================

  integer unknowns = 0;
  integer late     = 0;
  integer errors   = 0;
  integer results  = 0;
  reg     armed    = 1'b0;

  task report_unknown(input [8*16-1:0] name, input [15:0] value);
    begin
      unknowns = unknowns + 1;
      if (rst_n === 1'b1)
        late = late + 1;
      if (unknowns <= REPORT_LIMIT || (rst_n === 1'b1 && late == 1))
        $display("fourstate_tile: %0.3f ns: %0s is %b", $realtime, name, value);
    end
  endtask

  task report_error(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      $display("fourstate_tile: %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Control outputs of the tile (interface, section 6): result_valid and
  // result_scored in every cycle, scan_out in every cycle, and the cost
  // and SATD while result_valid qualifies them
  always @(negedge clk) begin
    if (armed) begin
      if (^result_valid === 1'bx)
        report_unknown("result_valid", result_valid);
      if (^result_scored === 1'bx)
        report_unknown("result_scored", result_scored);
      if (^scan_out === 1'bx)
        report_unknown("scan_out", scan_out);
      if (result_valid === 1'b1 && ^result_cost === 1'bx)
        report_unknown("result_cost", result_cost);
      if (result_valid === 1'b1 && ^result_satd === 1'bx)
        report_unknown("result_satd", result_satd);
    end
  end

  // Each result against the model, cost and SATD only when scored
  always @(negedge clk) begin
    if (armed && result_valid === 1'b1) begin
      if (results >= RESULTS)
        report_error("more results than batches");
      else if (res_records[results][71:64] != OP_BEAT)
        report_error("result record missing");
      else if (result_scored !== res_records[results][31]
               || (res_records[results][31]
                   && (result_cost !== res_records[results][30:15]
                       || result_satd !== res_records[results][14:0]))) begin
        report_error("result differs from the model");
        $display("fourstate_tile: got scored %b cost %0d satd %0d, expected scored %b cost %0d satd %0d",
                 result_scored, result_cost, result_satd, res_records[results][31],
                 res_records[results][30:15], res_records[results][14:0]);
      end
      else
        $display("fourstate_tile: %0.3f ns: result %0d scored %b cost %0d satd %0d as expected",
                 $realtime, results, result_scored, result_cost, result_satd);
      results = results + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer index;

  initial begin
    $readmemh("tests/cases/fourstate_tile.bus.hex", bus_records);
    $readmemh("tests/cases/fourstate_tile.res.hex", res_records);
    if (^bus_records[0] === 1'bx || ^res_records[0] === 1'bx)
      $fatal(1, "FOURSTATE FAIL: vectors of run fourstate_tile are missing");

    // Reset for its minimum length, outputs judged from its middle on
    repeat (ARM_CYCLES) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - ARM_CYCLES) @(posedge clk);
    #(CLK_DRIVE_NS);
    rst_n = 1'b1;
    $display("fourstate_tile: %0.3f ns: reset released after %0d clk cycles", $realtime, RESET_CYCLES);

    // Bus stream, one record a cycle
    for (index = 0; bus_records[index][535:528] != OP_END; index = index + 1) begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      if (bus_records[index][535:528] == OP_BEAT) begin
        bus_valid = 1'b1;
        bus_kind  = bus_records[index][521:520];
        bus_row   = bus_records[index][516:512];
        bus_data  = bus_records[index][511:0];
      end
      else begin
        if (bus_records[index][535:528] != OP_IDLE)
          report_error("unknown bus record");
        bus_valid = 1'b0;
      end
    end
    @(posedge clk);
    #(CLK_DRIVE_NS);
    bus_valid = 1'b0;

    repeat (TAIL_CYCLES) @(posedge clk);
    if (results != RESULTS)
      report_error("wrong number of results");

    if (unknowns > 0 || errors > 0)
      $fatal(1, "FOURSTATE FAIL: %0d unknown samples, %0d of them after reset, %0d other errors",
             unknowns, late, errors);
    $display("FOURSTATE PASS: no unknown tile output from mid-reset to %0.3f ns, %0d results",
             $realtime, results);
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    $fatal(1, "FOURSTATE FAIL: watchdog at %0.3f ns", $realtime);
  end

endmodule
