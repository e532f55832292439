// Tomtit-FSR slice
module fsr_slice
  import fsr_pkg::*;
#(
  parameter int HEAP_LEVELS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lane0_valid,
  input  logic [LANE_WIDTH-1:0]   lane0_data,
  input  logic                    lane1_valid,
  input  logic [LANE_WIDTH-1:0]   lane1_data,
  output logic                    lane0_credit,
  output logic                    lane1_credit,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [RECORD_WIDTH-1:0] out_data,
  output logic                    out_last,
  input  logic                    wrck,
  input  logic                    wrstn,
  input  logic                    selectwir,
  input  logic                    shiftwr,
  input  logic                    capturewr,
  input  logic                    updatewr,
  input  logic                    wsi,
  output logic                    wso,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // per-pair word of the rank unit: {weight_zero, fingerprint[60:0]}
  localparam int PAIR_WIDTH = 62;

  // Scan chains are stitched in the layout, so the RTL leaves these open.
  assign scan_out = '0;

  // register the reset and the lanes at the pins
  logic                  reset_n;
  logic                  lane0_valid_q;
  logic [LANE_WIDTH-1:0] lane0_data_q;
  logic                  lane1_valid_q;
  logic [LANE_WIDTH-1:0] lane1_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Clear the lane valids from the pin reset, not the registered one, so a
  // word sent in the first cycle after rst_n rises is still taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid_q <= 1'b0;
      lane1_valid_q <= 1'b0;
    end else begin
      lane0_valid_q <= lane0_valid;
      lane1_valid_q <= lane1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane0_data_q <= lane0_data;
    lane1_data_q <= lane1_data;
  end

  // input queue
  logic                  queue_read;
  logic                  head_valid;
  logic [LANE_WIDTH-1:0] head_data;
  logic                  head_lane;

  fsr_slice_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .pin_reset_n  (rst_n),
    .scan_en      (scan_en),
    .lane0_valid  (lane0_valid_q),
    .lane0_data   (lane0_data_q),
    .lane1_valid  (lane1_valid_q),
    .lane1_data   (lane1_data_q),
    .read_enable  (queue_read),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_lane    (head_lane),
    .lane0_credit (lane0_credit),
    .lane1_credit (lane1_credit)
  );

  // scheduler
  logic        issue_valid;
  logic [63:0] issue_fingerprint;
  logic [15:0] issue_bytes;
  logic [7:0]  issue_weight;
  logic        issue_weight_zero;
  logic        issue_second;
  logic        phase;
  logic        table_busy;
  logic        heap_busy;
  logic        drain_busy;
  logic        drain_request;
  logic        status_request;
  logic        status_select;
  logic        status_done;
  logic        mbist_hold;
  logic        bist_mode;
  logic        core_idle;
  logic        clear_request;

  fsr_slice_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (reset_n),
    .pin_reset_n       (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_lane         (head_lane),
    .read_enable       (queue_read),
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

  // rank unit, carrying the table's view of the operation
  logic                  rank_valid;
  logic                  rank_second;
  logic [RANK_WIDTH-1:0] rank;
  logic [15:0]           rank_bytes;
  logic [PAIR_WIDTH-1:0] rank_pair;

  fsr_rank #(
    .PAIR_WIDTH (PAIR_WIDTH)
  ) u_rank (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (issue_valid),
    .in_second      (issue_second),
    .in_fingerprint (issue_fingerprint),
    .in_bytes       (issue_bytes),
    .in_weight      (issue_weight),
    .in_pair        ({issue_weight_zero, issue_fingerprint[60:0]}),
    .out_valid      (rank_valid),
    .out_second     (rank_second),
    .out_rank       (rank),
    .out_bytes      (rank_bytes),
    .out_pair       (rank_pair)
  );

  // table pipeline
  logic                  insert_valid;
  logic [NODE_WIDTH-1:0] insert_node;
  logic [NODE_WIDTH-1:0] root;
  logic                  table_clear;
  logic                  table_read_valid;
  logic [SLOT_WIDTH-1:0] table_read_slot;
  logic [WORD_WIDTH-1:0] table_read_word;
  logic [155:0]          status0;
  logic [155:0]          status1;
  logic [3:0]            table_bist_ce;
  logic [3:0]            table_bist_we;
  logic [7:0]            table_bist_addr;
  logic [127:0]          table_bist_wdata;
  logic [511:0]          table_bist_rdata;

  fsr_table u_table (
    .clk              (clk),
    .rst_n            (reset_n),
    .pin_reset_n      (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .in_valid         (rank_valid),
    .in_rank          (rank),
    .in_fingerprint   (rank_pair[60:0]),
    .in_bytes         (rank_bytes),
    .in_weight_zero   (rank_pair[61]),
    .in_second        (rank_second),
    .busy             (table_busy),
    .root             (root),
    .insert_valid     (insert_valid),
    .insert_node      (insert_node),
    .clear            (table_clear),
    .drain_read_valid (table_read_valid),
    .drain_read_slot  (table_read_slot),
    .drain_read_word  (table_read_word),
    .status0          (status0),
    .status1          (status1),
    .bist_mode        (bist_mode),
    .table_bist_ce    (table_bist_ce),
    .table_bist_we    (table_bist_we),
    .table_bist_addr  (table_bist_addr),
    .table_bist_wdata (table_bist_wdata),
    .table_bist_rdata (table_bist_rdata)
  );

  // heap
  logic                  heap_operation_busy;
  logic                  heap_read_valid;
  logic [8:0]            heap_read_index;
  logic                  heap_read_data_valid;
  logic [NODE_WIDTH-1:0] heap_read_data;
  logic                  heap_clear_start;
  logic                  heap_clear_busy;
  logic [1:0]            l6_bist_ce;
  logic [1:0]            l6_bist_we;
  logic [4:0]            l6_bist_addr;
  logic [45:0]           l6_bist_wdata;
  logic [91:0]           l6_bist_rdata;
  logic [1:0]            l7_bist_ren;
  logic [5:0]            l7_bist_raddr;
  logic [1:0]            l7_bist_wen;
  logic [5:0]            l7_bist_waddr;
  logic [63:0]           l7_bist_wdata;
  logic [127:0]          l7_bist_rdata;
  logic [1:0]            l8_bist_ce;
  logic [1:0]            l8_bist_we;
  logic [6:0]            l8_bist_addr;
  logic [63:0]           l8_bist_wdata;
  logic [127:0]          l8_bist_rdata;

  fsr_heap u_heap (
    .clk             (clk),
    .rst_n           (reset_n),
    .pin_reset_n     (rst_n),
    .scan_en         (scan_en),
    .insert_valid    (insert_valid),
    .insert_node     (insert_node),
    .root            (root),
    .busy            (heap_operation_busy),
    .read_valid      (heap_read_valid),
    .read_index      (heap_read_index),
    .read_data_valid (heap_read_data_valid),
    .read_data       (heap_read_data),
    .clear_start     (heap_clear_start),
    .clear_busy      (heap_clear_busy),
    .bist_mode       (bist_mode),
    .l6_bist_ce      (l6_bist_ce),
    .l6_bist_we      (l6_bist_we),
    .l6_bist_addr    (l6_bist_addr),
    .l6_bist_wdata   (l6_bist_wdata),
    .l6_bist_rdata   (l6_bist_rdata),
    .l7_bist_ren     (l7_bist_ren),
    .l7_bist_raddr   (l7_bist_raddr),
    .l7_bist_wen     (l7_bist_wen),
    .l7_bist_waddr   (l7_bist_waddr),
    .l7_bist_wdata   (l7_bist_wdata),
    .l7_bist_rdata   (l7_bist_rdata),
    .l8_bist_ce      (l8_bist_ce),
    .l8_bist_we      (l8_bist_we),
    .l8_bist_addr    (l8_bist_addr),
    .l8_bist_wdata   (l8_bist_wdata),
    .l8_bist_rdata   (l8_bist_rdata)
  );

  assign heap_busy = heap_operation_busy || heap_clear_busy;

  // register the record ready
  logic out_ready_q;

  always_ff @(posedge clk) begin
    out_ready_q <= out_ready;
  end

  // drain and clear
  fsr_drain #(
    .NODE_COUNT (2 ** HEAP_LEVELS - 1)
  ) u_drain (
    .clk                  (clk),
    .rst_n                (reset_n),
    .pin_reset_n          (rst_n),
    .scan_en              (scan_en),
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
    .out_ready            (out_ready_q),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_last             (out_last)
  );

  // test block: wrapper, test control and memory BIST
  logic [346:0] boundary_capture;

  assign boundary_capture = {out_last, out_data, out_valid, lane1_credit, lane0_credit,
                             out_ready, lane1_data, lane1_valid, lane0_data, lane0_valid};

  fsr_slice_test u_test (
    .wrck             (wrck),
    .wrstn            (wrstn),
    .selectwir        (selectwir),
    .shiftwr          (shiftwr),
    .capturewr        (capturewr),
    .updatewr         (updatewr),
    .wsi              (wsi),
    .wso              (wso),
    .boundary_capture (boundary_capture),
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .core_idle        (core_idle),
    .mbist_hold       (mbist_hold),
    .bist_mode        (bist_mode),
    .clear_request    (clear_request),
    .table_bist_ce    (table_bist_ce),
    .table_bist_we    (table_bist_we),
    .table_bist_addr  (table_bist_addr),
    .table_bist_wdata (table_bist_wdata),
    .table_bist_rdata (table_bist_rdata),
    .l6_bist_ce       (l6_bist_ce),
    .l6_bist_we       (l6_bist_we),
    .l6_bist_addr     (l6_bist_addr),
    .l6_bist_wdata    (l6_bist_wdata),
    .l6_bist_rdata    (l6_bist_rdata),
    .l7_bist_ren      (l7_bist_ren),
    .l7_bist_raddr    (l7_bist_raddr),
    .l7_bist_wen      (l7_bist_wen),
    .l7_bist_waddr    (l7_bist_waddr),
    .l7_bist_wdata    (l7_bist_wdata),
    .l7_bist_rdata    (l7_bist_rdata),
    .l8_bist_ce       (l8_bist_ce),
    .l8_bist_we       (l8_bist_we),
    .l8_bist_addr     (l8_bist_addr),
    .l8_bist_wdata    (l8_bist_wdata),
    .l8_bist_rdata    (l8_bist_rdata)
  );

  // check that the macros are never handed over during a drain or clear
  bist_outside_drain: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || rst_n !== 1'b1)
    !(bist_mode && drain_busy)
  );

endmodule
