// ============================================================================
// csr.sv : control and status registers
// ============================================================================

module csr
  import me_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   preset_n,
  input  logic                   scan_en,

  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [11:2]            access_address,
  input  logic [11:0]            access_wdata,
  output logic                   access_done,
  output logic                   access_error,
  output logic [31:0]            access_rdata,

  output logic                   hold_jobs,
  output logic                   flush_request,
  input  logic                   flush_done,
  input  logic                   intake_quiet,
  input  logic                   job_complete,
  input  logic                   result_taken,
  input  logic                   ref_framing_error,
  input  logic                   job_framing_error,

  output logic [LAMBDA_BITS-1:0] lambda,
  output logic [15:0][7:0]       rate,
  output logic [15:0][7:0]       pattern
);

  localparam logic [31:0] ID_VALUE = 32'h434D_4531;

  typedef enum logic [1:0] {
    CSR_IDLE,
    CSR_DRAIN_WRITE,
    CSR_DRAIN_FLUSH,
    CSR_FLUSH
  } csr_state_t;

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic is_ctrl;
  logic is_status;
  logic is_lambda;
  logic is_id;
  logic is_rate;
  logic is_pattern;
  logic mapped;
  logic writable;

  assign is_ctrl    = (access_address == 10'h000);
  assign is_status  = (access_address == 10'h001);
  assign is_lambda  = (access_address == 10'h002);
  assign is_id      = (access_address == 10'h003);
  assign is_rate    = (access_address[11:6] == 6'h01);
  assign is_pattern = (access_address[11:6] == 6'h02);
  assign mapped     = is_ctrl | is_status | is_lambda | is_id | is_rate | is_pattern;
  assign writable   = is_ctrl | is_lambda | is_rate | is_pattern;

  // ------------------------------------------------------------------------
  // Outstanding jobs
  // ------------------------------------------------------------------------

  logic [3:0] outstanding;
  logic       idle;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(job_complete) - 4'(result_taken);
    end
  end

  assign idle    = (outstanding == 4'd0);
  assign drained = idle & intake_quiet;

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------

  csr_state_t state;
  logic       immediate;
  logic       land;

  assign immediate = access_valid & (state == CSR_IDLE)
                   & (~access_write | ~writable | (is_ctrl & ~access_wdata[0]));
  assign land      = (state == CSR_DRAIN_WRITE) & drained & preset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= CSR_IDLE;
    end else begin
      case (state)
        CSR_IDLE: begin
          if (access_valid & access_write & writable) begin
            if (is_ctrl & access_wdata[0]) begin
              state <= CSR_DRAIN_FLUSH;
            end else if (!is_ctrl) begin
              state <= CSR_DRAIN_WRITE;
            end
          end
        end
        CSR_DRAIN_WRITE: begin
          if (!preset_n || drained) begin
            state <= CSR_IDLE;
          end
        end
        CSR_DRAIN_FLUSH: begin
          if (!preset_n) begin
            state <= CSR_IDLE;
          end else if (drained) begin
            state <= CSR_FLUSH;
          end
        end
        default: begin
          if (flush_done) begin
            state <= CSR_IDLE;
          end
        end
      endcase
    end
  end

  // A flush that has been requested always completes, as it may already
  // have acted on the strips
  assign hold_jobs     = (state != CSR_IDLE);
  assign flush_request = (state == CSR_FLUSH);
  assign access_done   = immediate | land | ((state == CSR_FLUSH) & flush_done);
  assign access_error  = immediate & (~mapped | (access_write & ~writable));

  // ------------------------------------------------------------------------
  // Parameter registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lambda <= '0;
    end else if (land & is_lambda) begin
      lambda <= access_wdata[LAMBDA_BITS-1:0];
    end
  end

  logic table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      ((land & (is_rate | is_pattern)) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!reset_n) begin
      rate    <= '0;
      pattern <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (is_rate && (access_address[5:2] == 4'(entry))) begin
          rate[entry] <= access_wdata[7:0];
        end
        if (is_pattern && (access_address[5:2] == 4'(entry))) begin
          pattern[entry] <= access_wdata[7:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Framing error counters
  // ------------------------------------------------------------------------

  logic [7:0] ref_errors;
  logic [7:0] job_errors;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ref_errors <= 8'd0;
      job_errors <= 8'd0;
    end else begin
      if (ref_framing_error && (ref_errors != 8'hFF)) begin
        ref_errors <= ref_errors + 8'd1;
      end
      if (job_framing_error && (job_errors != 8'hFF)) begin
        job_errors <= job_errors + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_comb begin
    access_rdata = 32'd0;
    if (!access_write) begin
      if (is_status) begin
        access_rdata = {15'd0, idle, job_errors, ref_errors};
      end else if (is_lambda) begin
        access_rdata = {20'd0, lambda};
      end else if (is_id) begin
        access_rdata = ID_VALUE;
      end else if (is_rate) begin
        access_rdata = {24'd0, rate[access_address[5:2]]};
      end else if (is_pattern) begin
        access_rdata = {24'd0, pattern[access_address[5:2]]};
      end
    end
  end

endmodule
