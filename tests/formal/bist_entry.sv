// Scheduler, test control and drain of one slice
module bist_entry_harness (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    mbist_select,
  input  logic                    start_toggle,
  input  logic                    head_valid,
  input  logic [89:0]            head_data,
  input  logic                    head_lane,
  input  logic                    table_busy,
  input  logic                    heap_busy,
  input  logic                    heap_read_data_valid,
  input  logic [45:0]            heap_read_data,
  input  logic                    heap_clear_busy,
  input  logic [127:0]           table_read_word,
  input  logic [155:0]            status0,
  input  logic [155:0]            status1,
  input  logic                    out_ready
);

  logic                    read_enable;
  logic                    issue_valid;
  logic [63:0]             issue_fingerprint;
  logic [15:0]             issue_bytes;
  logic [7:0]              issue_weight;
  logic                    issue_weight_zero;
  logic                    issue_second;
  logic                    phase;
  logic                    drain_busy;
  logic                    drain_request;
  logic                    status_request;
  logic                    status_select;
  logic                    status_done;
  logic                    mbist_hold;
  logic                    core_idle;
  logic                    bist_mode;
  logic                    clear_request;
  logic                    bist_start;
  logic                    heap_read_valid;
  logic [8:0]              heap_read_index;
  logic                    heap_clear_start;
  logic                    table_read_valid;
  logic [9:0]             table_read_slot;
  logic                    table_clear;
  logic                    out_valid;
  logic [159:0]           out_data;
  logic                    out_last;

  fsr_slice_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .pin_reset_n       (rst_n),
    .scan_en           (1'b0),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_lane         (head_lane),
    .read_enable       (read_enable),
    .issue_valid       (issue_valid),
    .issue_fingerprint (issue_fingerprint),
    .issue_bytes       (issue_bytes),
    .issue_weight      (issue_weight),
    .issue_weight_zero (issue_weight_zero),
    .issue_second      (issue_second),
    .phase             (phase),
    .table_busy        (table_busy),
    .heap_busy         (heap_busy),
    .drain_busy        (drain_busy),
    .drain_request     (drain_request),
    .status_request    (status_request),
    .status_select     (status_select),
    .status_done       (status_done),
    .mbist_hold        (mbist_hold),
    .clear_request     (clear_request),
    .core_idle         (core_idle)
  );

  fsr_test_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .mbist_select  (mbist_select),
    .start_toggle  (start_toggle),
    .core_idle     (core_idle),
    .mbist_hold    (mbist_hold),
    .bist_mode     (bist_mode),
    .clear_request (clear_request),
    .bist_start    (bist_start)
  );

  fsr_drain u_drain (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pin_reset_n          (rst_n),
    .scan_en              (1'b0),
    .drain_request        (drain_request),
    .busy                 (drain_busy),
    .clear_request        (clear_request),
    .status_request       (status_request),
    .status_select        (status_select),
    .status_done          (status_done),
    .heap_read_valid      (heap_read_valid),
    .heap_read_index      (heap_read_index),
    .heap_read_data_valid (heap_read_data_valid),
    .heap_read_data       (heap_read_data),
    .heap_clear_start     (heap_clear_start),
    .heap_clear_busy      (heap_clear_busy),
    .table_read_valid     (table_read_valid),
    .table_read_slot      (table_read_slot),
    .table_read_word      (table_read_word),
    .table_clear          (table_clear),
    .status0              (status0),
    .status1              (status1),
    .out_ready            (out_ready),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_last             (out_last)
  );

  // start in reset, and keep scan off
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!test_mode);
  end

  // Hold each level of mbist_select for two cycles or more. A wrapper
  // instruction changes it only at an update, and two updates are a whole
  // scan apart on wrck.
  logic       select_last = 1'b0;
  logic [7:0] select_age = 8'd0;

  always_ff @(posedge clk) begin
    select_last <= mbist_select;
    if (mbist_select != select_last) begin
      select_age <= 8'd0;
    end else if (select_age != 8'hFF) begin
      select_age <= select_age + 8'd1;
    end
  end

  always_comb begin
    if (started && select_age == 8'd0) begin
      assume (mbist_select == select_last);
    end
  end

  // The copy without the drain term in core_idle must reach a heap walk in
  // mbist mode. The RTL must never hand the macros over during a drain.
  always_comb begin
    if (started) begin
`ifdef WITHOUT_DRAIN_TERM
      cover (bist_mode && heap_read_valid);
`else
      assert (!(bist_mode && drain_busy));
`endif
    end
  end

endmodule
