// ============================================================================
// fourstate_tb.sv : unknown values at the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real    CLK_PERIOD_NS  = 0.842;
  localparam real    PCLK_PERIOD_NS = 10.0;
  localparam real    CLK_DRIVE_NS   = 0.1;
  localparam real    PCLK_DRIVE_NS  = 1.0;

  localparam integer RESET_PCLK     = 8;
  localparam integer ARM_PCLK       = 4;
  localparam integer IDLE_CYCLES    = 400;
  localparam integer TAIL_CYCLES    = 300;
  localparam integer WAIT_LIMIT     = 5000;
  localparam integer REPORT_LIMIT   = 10;

  localparam [7:0]   OP_BEAT        = 8'h01;
  localparam [7:0]   OP_END         = 8'hFF;

  localparam [11:0]  ADDR_STATUS    = 12'h004;
  localparam [11:0]  ADDR_ID        = 12'h00C;
  localparam [31:0]  ID_VALUE       = 32'h434D4531;
  localparam [31:0]  STATUS_IDLE    = 32'h0001_0000;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  reg          clk       = 1'b0;
  reg          pclk      = 1'b0;
  reg          rst_n     = 1'b0;
  reg          presetn   = 1'b0;
  reg          scan_en   = 1'b0;
  reg  [4:0]   scan_in   = 5'd0;
  wire [4:0]   scan_out;

  reg          ref_valid = 1'b0;
  wire         ref_ready;
  reg          ref_first = 1'b0;
  reg  [255:0] ref_data  = 256'd0;

  reg          job_valid = 1'b0;
  wire         job_ready;
  reg          job_first = 1'b0;
  reg  [127:0] job_data  = 128'd0;

  wire         res_valid;
  reg          res_ready = 1'b1;
  wire [63:0]  res_data;

  reg  [11:0]  paddr     = 12'd0;
  reg          psel      = 1'b0;
  reg          penable   = 1'b0;
  reg          pwrite    = 1'b0;
  reg  [31:0]  pwdata    = 32'd0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;

  coburg_me dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_first (ref_first),
    .ref_data  (ref_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_first (job_first),
    .job_data  (job_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  reg [271:0] ctl_records [0:63];
  reg [271:0] ref_records [0:255];
  reg [71:0]  res_records [0:15];

  // ==========================================================================
  // Verdict
  // ==========================================================================

  integer unknowns = 0;
  integer errors   = 0;
  reg     armed    = 1'b0;

  task report_unknown(input [8*16-1:0] name, input [63:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("fourstate: %0.3f ns: %0s is %b", $realtime, name, value);
    end
  endtask

  task report_error(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      $display("fourstate: %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Outputs are sampled half a period after the edge that moves them. Data
  // outputs count only while their valid or ready qualifies them.
  always @(negedge clk) begin
    if (armed) begin
      if (^ref_ready === 1'bx)
        report_unknown("ref_ready", ref_ready);
      if (^job_ready === 1'bx)
        report_unknown("job_ready", job_ready);
      if (^res_valid === 1'bx)
        report_unknown("res_valid", res_valid);
      if (^scan_out === 1'bx)
        report_unknown("scan_out", scan_out);
      if (res_valid === 1'b1 && ^res_data === 1'bx)
        report_unknown("res_data", res_data);
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      if (^pready === 1'bx)
        report_unknown("pready", pready);
      if (^pslverr === 1'bx)
        report_unknown("pslverr", pslverr);
      if (psel && penable && pready === 1'b1 && ^prdata === 1'bx)
        report_unknown("prdata", prdata);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task apb_read(input [11:0] addr, input [31:0] expected);
    integer cycles;
    begin
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = 1'b0;
      paddr   = addr;
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      penable = 1'b1;
      cycles  = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && cycles < WAIT_LIMIT) begin
        cycles = cycles + 1;
        @(posedge pclk);
      end
      if (cycles >= WAIT_LIMIT)
        report_error("APB read never completed");
      else if (pslverr !== 1'b0 || prdata !== expected) begin
        report_error("APB read returned the wrong value");
        $display("fourstate: read of %03h gave %08h PSLVERR %b, expected %08h PSLVERR 0",
                 addr, prdata, pslverr, expected);
      end
      #(PCLK_DRIVE_NS);
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  task send_ref_beat(input first, input [255:0] data);
    integer cycles;
    begin
      ref_valid = 1'b1;
      ref_first = first;
      ref_data  = data;
      cycles    = 0;
      @(posedge clk);
      while (ref_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
        cycles = cycles + 1;
        @(posedge clk);
      end
      if (cycles >= WAIT_LIMIT)
        report_error("ref_ready never rose");
      #(CLK_DRIVE_NS);
      ref_valid = 1'b0;
      ref_first = 1'b0;
    end
  endtask

  task send_job_beat(input first, input [127:0] data);
    integer cycles;
    begin
      job_valid = 1'b1;
      job_first = first;
      job_data  = data;
      cycles    = 0;
      @(posedge clk);
      while (job_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
        cycles = cycles + 1;
        @(posedge clk);
      end
      if (cycles >= WAIT_LIMIT)
        report_error("job_ready never rose");
      #(CLK_DRIVE_NS);
      job_valid = 1'b0;
      job_first = 1'b0;
    end
  endtask

  task play_records;
    integer index;
    begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      for (index = 0; ref_records[index][271:264] != OP_END; index = index + 1) begin
        if (ref_records[index][271:264] != OP_BEAT)
          report_error("reference record other than a beat");
        send_ref_beat(ref_records[index][256], ref_records[index][255:0]);
      end
      for (index = 0; ctl_records[index][271:264] != OP_END; index = index + 1) begin
        if (ctl_records[index][271:264] != OP_BEAT)
          report_error("control record other than a job beat");
        send_job_beat(ctl_records[index][256], ctl_records[index][127:0]);
      end
    end
  endtask

  task take_result;
    integer cycles;
    begin
      cycles = 0;
      @(posedge clk);
      while (!(res_valid === 1'b1 && res_ready) && cycles < WAIT_LIMIT) begin
        cycles = cycles + 1;
        @(posedge clk);
      end
      if (cycles >= WAIT_LIMIT)
        report_error("no result arrived");
      else if (res_data !== res_records[0][63:0] || res_records[0][71:64] != OP_BEAT) begin
        report_error("result differs from the model");
        $display("fourstate: got %016h, expected %016h", res_data, res_records[0][63:0]);
      end
      else
        $display("fourstate: %0.3f ns: result %016h as expected", $realtime, res_data);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $readmemh("tests/cases/fourstate.ctl.hex", ctl_records);
    $readmemh("tests/cases/fourstate.ref.hex", ref_records);
    $readmemh("tests/cases/fourstate.res.hex", res_records);
    if (^ctl_records[0] === 1'bx || ^ref_records[0] === 1'bx || ^res_records[0] === 1'bx)
      $fatal(1, "fourstate: vectors of run fourstate are missing");

    // Both resets together for their minimum length, with the outputs
    // judged from the middle of the reset on
    #(ARM_PCLK * PCLK_PERIOD_NS);
    armed = 1'b1;
    #((RESET_PCLK - ARM_PCLK) * PCLK_PERIOD_NS + PCLK_DRIVE_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("fourstate: %0.3f ns: both resets released after %0d pclk periods",
             $realtime, RESET_PCLK);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(ADDR_ID, ID_VALUE);
    apb_read(ADDR_STATUS, STATUS_IDLE);

    // One job on one strip
    fork
      play_records;
      take_result;
    join
    apb_read(ADDR_STATUS, STATUS_IDLE);
    repeat (TAIL_CYCLES) @(posedge clk);

    if (unknowns > 0 || errors > 0)
      $fatal(1, "FOURSTATE FAIL: %0d unknown samples, %0d other errors", unknowns, errors);
    $display("FOURSTATE PASS: no unknown control output from reset to %0.3f ns", $realtime);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $fatal(1, "FOURSTATE FAIL: watchdog at %0.3f ns", $realtime);
  end

endmodule
