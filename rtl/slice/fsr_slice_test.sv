// Slice test block
module fsr_slice_test (
  input  logic         wrck,
  input  logic         wrstn,
  input  logic         selectwir,
  input  logic         shiftwr,
  input  logic         capturewr,
  input  logic         updatewr,
  input  logic         wsi,
  output logic         wso,
  input  logic [346:0] boundary_capture,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         core_idle,
  output logic         mbist_hold,
  output logic         bist_mode,
  output logic         clear_request,
  output logic [3:0]   table_bist_ce,
  output logic [3:0]   table_bist_we,
  output logic [7:0]   table_bist_addr,
  output logic [127:0] table_bist_wdata,
  input  logic [511:0] table_bist_rdata,
  output logic [1:0]   l6_bist_ce,
  output logic [1:0]   l6_bist_we,
  output logic [4:0]   l6_bist_addr,
  output logic [45:0]  l6_bist_wdata,
  input  logic [91:0]  l6_bist_rdata,
  output logic [1:0]   l7_bist_ren,
  output logic [5:0]   l7_bist_raddr,
  output logic [1:0]   l7_bist_wen,
  output logic [5:0]   l7_bist_waddr,
  output logic [63:0]  l7_bist_wdata,
  input  logic [127:0] l7_bist_rdata,
  output logic [1:0]   l8_bist_ce,
  output logic [1:0]   l8_bist_we,
  output logic [6:0]   l8_bist_addr,
  output logic [63:0]  l8_bist_wdata,
  input  logic [127:0] l8_bist_rdata
);

  logic mbist_select;
  logic start_toggle;
  logic bist_start;
  logic mbist_done;
  logic mbist_fail;
  logic mbist_running;

  fsr_wrapper u_wrapper (
    .wrck             (wrck),
    .wrstn            (wrstn),
    .selectwir        (selectwir),
    .shiftwr          (shiftwr),
    .capturewr        (capturewr),
    .updatewr         (updatewr),
    .wsi              (wsi),
    .wso              (wso),
    .boundary_capture (boundary_capture),
    .mbist_select     (mbist_select),
    .start_toggle     (start_toggle),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_running    (mbist_running)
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

  fsr_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_mode        (bist_mode),
    .start            (bist_start),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .running          (mbist_running),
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

endmodule
