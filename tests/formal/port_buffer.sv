// ============================================================================
// port_buffer.sv : reference port buffer never holds two unwritten beats
// ============================================================================

module port_buffer
  import me_pkg::*;
(
  input  logic         port_reset_n,
  input  logic         ref_valid,
  input  logic         ref_first,
  input  logic         plan_valid,
  input  logic         plan_empty,
  input  logic         plan_release,
  input  logic [3:0]   plan_group0,
  input  logic [5:0]   plan_oy0,
  input  logic [3:0]   plan_group1,
  input  logic [5:0]   plan_oy1,
  input  logic [5:0]   plan_rows,
  input  logic         context_ready,
  input  logic         flush_request
);

  // ==========================================================================
  // Clock and resets as the top forms them
  // ==========================================================================

  logic clk;
  logic reset_n;
  logic started = 1'b0;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    reset_n <= port_reset_n;
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!port_reset_n);
    end
  end

  // ==========================================================================
  // Window control
  // ==========================================================================

  window_ctrl u_window_ctrl (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (port_reset_n),
    .scan_en       (1'b0),
    .ref_valid     (ref_valid),
    .ref_ready     (),
    .ref_first     (ref_first),
    .ref_data      (256'd0),
    .framing_error (),
    .plan_valid    (plan_valid),
    .plan_empty    (plan_empty),
    .plan_release  (plan_release),
    .plan_group0   (plan_group0),
    .plan_oy0      (plan_oy0),
    .plan_group1   (plan_group1),
    .plan_oy1      (plan_oy1),
    .plan_rows     (plan_rows),
    .context_ready (context_ready),
    .plan_take     (),
    .slot_even     (),
    .flush_request (flush_request),
    .flush_done    (),
    .read_valid    (),
    .read_row      (),
    .read_address  (),
    .read_rotate0  (),
    .read_rotate1  (),
    .write_valid   (),
    .write_window  (),
    .write_address (),
    .write_data    ()
  );

  // ==========================================================================
  // Claim
  // ==========================================================================

  // An entry's clock enable that ignores the handshake can load only the
  // entry under the write pointer. That entry holds a beat not yet written
  // only with two beats buffered, when it is the head, so the head must
  // leave the buffer in that cycle, or the buffer must be cleared. The
  // assertions before the claim also hold the reachable states for the
  // induction: no fourth count or strip state, and row reads only in even
  // slots.
  always_ff @(posedge clk) begin
    if (started && reset_n) begin
      assert (u_window_ctrl.fifo_count != 2'd3);
      assert (u_window_ctrl.fifo_write_pointer
              == (u_window_ctrl.fifo_read_pointer ^ u_window_ctrl.fifo_count[0]));
      for (int strip = 0; strip < 4; strip++) begin
        assert (u_window_ctrl.strip_state[strip] != 2'd3);
      end
      if (u_window_ctrl.batch_active || u_window_ctrl.timer != 2'd0) begin
        assert (u_window_ctrl.timer[0] != u_window_ctrl.slot_even);
      end
`ifdef CLAIM_ONE
      if (u_window_ctrl.fifo_count != 2'd0) begin
        assert (u_window_ctrl.head_pop);
      end
`else
      if (u_window_ctrl.fifo_count == 2'd2) begin
        assert (u_window_ctrl.head_pop || u_window_ctrl.flush_armed);
      end
`endif
    end
  end

endmodule
