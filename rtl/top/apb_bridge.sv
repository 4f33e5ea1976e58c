// ============================================================================
// apb_bridge.sv : APB slave and toggle handshake into clk
// ============================================================================

module apb_bridge (
  input  logic        pclk,
  input  logic        preset_sync_n,
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        reset_n,
  input  logic        preset_seen_n,
  output logic        access_valid,
  output logic        held_write,
  output logic [11:2] held_address,
  output logic [11:0] held_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic request;
  logic acknowledge;

  logic        access_write;
  logic [11:2] access_address;
  logic [11:0] access_wdata;
  logic request_seen;
  logic acknowledge_seen;

  logic        response_error;
  logic [31:0] response_data;

  // ------------------------------------------------------------------------
  // pclk side
  // ------------------------------------------------------------------------

  logic waiting;
  logic ready_q;
  logic error_q;

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // The request toggle follows the acknowledge while pclk is in reset, so
  // that the two agree when the reset ends
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      request <= acknowledge_seen;
      waiting <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      prdata  <= 32'd0;
      if (waiting) begin
        if (acknowledge_seen == request) begin
          waiting <= 1'b0;
          ready_q <= 1'b1;
          error_q <= response_error;
          prdata  <= response_data;
        end
      end else if (psel && !ready_q) begin
        request <= ~request;
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (preset_sync_n && !waiting && psel && !ready_q) begin
      access_write   <= pwrite;
      access_address <= paddr;
      access_wdata   <= pwdata;
    end
  end

  // The domain counts as in reset from the edge that sets the synchronised
  // reset, one edge before its flops clear
  assign pready  = ready_q & preset_sync_n;
  assign pslverr = error_q & preset_sync_n;

  // ------------------------------------------------------------------------
  // clk side
  // ------------------------------------------------------------------------

  logic busy;
  logic held;
  logic request_new;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign request_new = request_seen != acknowledge;

  // The request fields are copied into clk as soon as the synchronised
  // request arrives, and the registers decode the copy one cycle later. The
  // crossing then ends on these flops alone, not on the read multiplexer.
  always_ff @(posedge clk) begin
    if (!reset_n || !preset_seen_n) begin
      held <= 1'b0;
    end else if (!request_new) begin
      held <= 1'b0;
    end else if (!busy) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new && !held) begin
      held_write   <= access_write;
      held_address <= access_address;
      held_wdata   <= access_wdata;
    end
  end

  assign access_valid = reset_n & preset_seen_n & ~busy & held & request_new;

  // In reset the acknowledge follows the request and answers with an error.
  // With pclk in reset as well it is held at 0 instead, because two toggles
  // that follow each other would keep rotating through the synchronisers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      if (!preset_seen_n) begin
        acknowledge <= 1'b0;
      end else if (request_new) begin
        acknowledge    <= request_seen;
        response_error <= 1'b1;
        response_data  <= 32'd0;
      end
    end else if (!preset_seen_n) begin
      busy <= 1'b0;
    end else if (access_valid & access_done) begin
      acknowledge    <= ~acknowledge;
      response_error <= access_error;
      response_data  <= access_error ? 32'd0 : access_rdata;
    end else if (access_valid) begin
      busy <= 1'b1;
    end else if (busy & access_done) begin
      busy           <= 1'b0;
      acknowledge    <= ~acknowledge;
      response_error <= access_error;
      response_data  <= access_rdata;
    end
  end

endmodule
