// Slice operation scheduler
module fsr_slice_scheduler
  import fsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_reset_n,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic [LANE_WIDTH-1:0] head_data,
  input  logic                  head_lane,
  output logic                  read_enable,
  output logic                  issue_valid,
  output logic [63:0]           issue_fingerprint,
  output logic [15:0]           issue_bytes,
  output logic [7:0]            issue_weight,
  output logic                  issue_weight_zero,
  output logic                  issue_second,
  output logic                  phase,
  input  logic                  table_busy,
  input  logic                  heap_busy,
  input  logic                  drain_busy,
  output logic                  drain_request,
  output logic                  status_request,
  output logic                  status_select,
  input  logic                  status_done,
  input  logic                  mbist_hold,
  input  logic                  clear_request,
  output logic                  core_idle
);

  // Stage 0 of the table comes RANK_LATENCY + 2 cycles after the issue
  // cycle, so issuing on this phase puts every stage 0 on phase 0.
  localparam logic ISSUE_PHASE = 1'(RANK_LATENCY % 2);
  localparam int SETTLE_CYCLES = RANK_LATENCY + 2;
  localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES + 1);

  logic [1:0]              head_kind;
  logic [63:0]             head_fingerprint;
  logic [15:0]             head_bytes;
  logic [7:0]              head_weight;
  logic                    stopped;
  logic                    take_first;
  logic                    take_second;
  logic                    take_marker;
  logic                    take_status;
  logic                    take_other;
  logic                    pair_open;
  logic                    issue_clk;
  logic [1:0]              markers_seen;
  logic                    status_pending;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic                    pipelines_idle;

  // split the head word
  assign head_kind = head_data[89:88];
  assign head_fingerprint = head_data[87:24];
  assign head_bytes = head_data[23:8];
  assign head_weight = head_data[7:0];

  // toggle the table phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Stop for a drain or clear, a status read, both markers or the test
  // block. The test block keeps mbist_hold up through its clear request,
  // so the clear after a BIST run starts before anything can issue.
  assign stopped = drain_busy || mbist_hold || status_pending || markers_seen == 2'b11;

  // choose what leaves the queue this cycle
  assign take_first = !stopped && head_valid && head_kind == KIND_UPDATE
                      && phase == ISSUE_PHASE;
  assign take_second = !stopped && head_valid && head_kind == KIND_UPDATE
                       && pair_open && head_weight != 8'd0
                       && head_fingerprint == issue_fingerprint;
  assign take_marker = !stopped && head_valid && head_kind == KIND_MARKER;
  assign take_status = !stopped && head_valid && head_kind == KIND_STATUS;
  assign take_other = !stopped && head_valid && head_kind == 2'd3;
  assign read_enable = take_first || take_second || take_marker || take_status
                       || take_other;

  // register the operation for the rank unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      pair_open <= 1'b0;
    end else begin
      issue_valid <= take_first || take_second;
      pair_open <= take_first && head_weight != 8'd0;
    end
  end

  // The issue registers still hold the first while pair_open is high, so
  // they give the fingerprint that a second must match.
  fsr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (take_first || take_second),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_fingerprint <= head_fingerprint;
    issue_bytes <= head_bytes;
    issue_weight <= head_weight;
    issue_weight_zero <= head_weight == 8'd0;
    issue_second <= take_second;
  end

  // count down while an operation is inside the rank unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (take_first || take_second) begin
      settle_count <= SETTLE_WIDTH'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign pipelines_idle = settle_count == '0 && !issue_valid && !pair_open
                          && !table_busy && !heap_busy;

  // collect the markers of both lanes, then ask for the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_seen <= 2'b00;
    end else if (drain_request) begin
      markers_seen <= 2'b00;
    end else if (take_marker) begin
      markers_seen[head_lane] <= 1'b1;
    end
  end

  assign drain_request = markers_seen == 2'b11 && pipelines_idle && !drain_busy;

  // hold a status read until the pipelines are idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (take_status) begin
      status_pending <= 1'b1;
    end else if (status_done) begin
      status_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_status) begin
      status_select <= head_fingerprint[0];
    end
  end

  assign status_request = status_pending && pipelines_idle && !drain_busy;

  // Report idle to the test block only when no drain or clear starts in
  // the same cycle. Under the hold, drain_request and the test block's
  // clear_request are the requests that can still be granted, and the
  // drain's busy flag rises a cycle after either.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= mbist_hold && pipelines_idle && !drain_busy && !drain_request
                   && !clear_request && !status_pending;
    end
  end

  // check the pairing rule
  second_follows_first: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    take_second |-> $past(take_first)
  );

endmodule
