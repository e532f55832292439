// Test mode control
module fsr_test_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mbist_select,
  input  logic start_toggle,
  input  logic core_idle,
  output logic mbist_hold,
  output logic bist_mode,
  output logic clear_request,
  output logic bist_start
);

  logic select_synced;
  logic toggle_synced;
  logic mode_register;
  logic bist_active;
  logic bist_next;
  logic toggle_seen;
  logic toggle_edge;
  logic start_pending;

  // bring the select and the start toggle into clk
  fsr_sync #(
    .WIDTH (2)
  ) u_select_sync (
    .clk      (clk),
    .data_in  ({start_toggle, mbist_select}),
    .data_out ({toggle_synced, select_synced})
  );

  assign toggle_edge = toggle_synced != toggle_seen;
  assign bist_next = mode_register && !test_mode && (bist_active || core_idle);

  // mode register and BIST hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_register <= 1'b0;
      bist_active <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      mode_register <= select_synced && !test_mode;
      bist_active <= bist_next;
      clear_request <= bist_active && !bist_next;
    end
  end

  // Hold a start that arrives before the macros are handed over, and
  // drop it if the mode register falls first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      start_pending <= mode_register && (toggle_edge || (start_pending && !bist_active));
    end
  end

  assign bist_start = start_pending && bist_active;

  // Keep the hold up through the clear request, so that the scheduler
  // cannot issue between the hand-back and the start of the clear.
  assign mbist_hold = (mode_register || bist_active || clear_request) && !test_mode;
  assign bist_mode = bist_active && !test_mode;

endmodule
