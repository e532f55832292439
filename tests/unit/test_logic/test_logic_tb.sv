// Test logic unit bench
module test_logic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_WIR_ACCESS = 4'b0010;
  localparam logic [3:0] IR_WDR_ACCESS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h3F5A_0001;
  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_SAMPLE = 3'b001;
  localparam logic [2:0] WS_MBIST = 3'b010;
  localparam int WBR_LENGTH = 347;
  localparam int RUN_CYCLES = 2565;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;

  logic wrstn;
  logic selectwir;
  logic shiftwr;
  logic capturewr;
  logic updatewr;
  logic chain_in;
  logic chain_out;
  logic link;

  logic [346:0] boundary0;
  logic [346:0] boundary1;
  int idle_delay0;
  int idle_delay1;
  logic stuck_enable0;
  logic stuck_enable1;
  int stuck_macro0;
  int stuck_macro1;
  int stuck_bit0;
  int stuck_bit1;
  logic stuck_value0;
  logic stuck_value1;

  logic [1:0] core_idle;
  logic [1:0] mbist_hold;
  logic [1:0] bist_mode;
  logic [1:0] clear_request;
  int clear_count0;
  int clear_count1;
  int run_cycles0;
  int run_cycles1;
  int slice_errors0;
  int slice_errors1;

  int errors = 0;

  // clocks, with tck offset from clk
  always #0.5 clk = !clk;

  initial begin
    #0.37;
    forever #20 tck = !tck;
  end

  // revision tie cells
  logic [3:0] revision;

  fsr_revision u_revision (
    .revision (revision)
  );

  // TAP and two wrappers, slice 1 first in the chain
  fsr_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .wrstn     (wrstn),
    .selectwir (selectwir),
    .shiftwr   (shiftwr),
    .capturewr (capturewr),
    .updatewr  (updatewr),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .revision  (revision)
  );

  test_logic_slice u_slice1 (
    .wrck             (tck),
    .wrstn            (wrstn),
    .selectwir        (selectwir),
    .shiftwr          (shiftwr),
    .capturewr        (capturewr),
    .updatewr         (updatewr),
    .wsi              (chain_in),
    .wso              (link),
    .boundary_capture (boundary1),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .idle_delay       (idle_delay1),
    .stuck_enable     (stuck_enable1),
    .stuck_macro      (stuck_macro1),
    .stuck_bit        (stuck_bit1),
    .stuck_value      (stuck_value1),
    .core_idle        (core_idle[1]),
    .mbist_hold       (mbist_hold[1]),
    .bist_mode        (bist_mode[1]),
    .clear_request    (clear_request[1]),
    .clear_count      (clear_count1),
    .run_cycles       (run_cycles1),
    .errors           (slice_errors1)
  );

  test_logic_slice u_slice0 (
    .wrck             (tck),
    .wrstn            (wrstn),
    .selectwir        (selectwir),
    .shiftwr          (shiftwr),
    .capturewr        (capturewr),
    .updatewr         (updatewr),
    .wsi              (link),
    .wso              (chain_out),
    .boundary_capture (boundary0),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .idle_delay       (idle_delay0),
    .stuck_enable     (stuck_enable0),
    .stuck_macro      (stuck_macro0),
    .stuck_bit        (stuck_bit0),
    .stuck_value      (stuck_value0),
    .core_idle        (core_idle[0]),
    .mbist_hold       (mbist_hold[0]),
    .bist_mode        (bist_mode[0]),
    .clear_request    (clear_request[0]),
    .clear_count      (clear_count0),
    .run_cycles       (run_cycles0),
    .errors           (slice_errors0)
  );

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // drive tms and tdi on the falling edge, sample tdo on the rising edge,
  // and return just after it
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input logic [1023:0] data_in, input int length, output logic [1023:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic set_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("IR capture read %b", captured));
  endtask

  // write both WIRs and return what they held
  task automatic write_wirs(input logic [2:0] code0, input logic [2:0] code1, output logic [5:0] previous);
    logic [1023:0] data_out;
    set_ir(IR_WIR_ACCESS);
    shift_dr({1018'd0, code1, code0}, 6, data_out);
    previous = data_out[5:0];
  endtask

  // one scan of both MBIST registers, IR already WDR_ACCESS
  task automatic mbist_scan(input logic start0, input logic start1, output logic [3:0] status0, output logic [3:0] status1);
    logic [1023:0] data_out;
    shift_dr({1016'd0, 3'b000, start1, 3'b000, start0}, 8, data_out);
    status0 = data_out[3:0];
    status1 = data_out[7:4];
  endtask

  task automatic wait_bist_mode(input logic [1:0] expected, input int limit);
    int cycles;
    cycles = 0;
    while (bist_mode != expected && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(bist_mode == expected, $sformatf("bist_mode %b, expected %b", bist_mode, expected));
  endtask

  // poll until both slices report done
  task automatic wait_done(output logic [3:0] status0, output logic [3:0] status1);
    int polls;
    polls = 0;
    do begin
      tap_idle(20);
      mbist_scan(1'b0, 1'b0, status0, status1);
      polls++;
    end while (!(status0[1] && status1[1]) && polls < 400);
    check(status0[1] && status1[1], $sformatf("no done after %0d polls: %b %b", polls, status0, status1));
  endtask

  task automatic run_bist(input logic expect_fail0, input logic expect_fail1, input string name);
    logic [3:0] status0;
    logic [3:0] status1;
    mbist_scan(1'b1, 1'b1, status0, status1);
    mbist_scan(1'b0, 1'b0, status0, status1);
    check(status0[3] || status0[1], $sformatf("%s: slice 0 not running after start: %b", name, status0));
    wait_done(status0, status1);
    check(status0[2] == expect_fail0, $sformatf("%s: slice 0 fail %b", name, status0[2]));
    check(status1[2] == expect_fail1, $sformatf("%s: slice 1 fail %b", name, status1[2]));
    check(!status0[3] && !status1[3], $sformatf("%s: running after done", name));
    check(run_cycles0 == RUN_CYCLES, $sformatf("%s: slice 0 run took %0d cycles", name, run_cycles0));
    check(run_cycles1 == RUN_CYCLES, $sformatf("%s: slice 1 run took %0d cycles", name, run_cycles1));
    $display("test_logic: %s: status %b %b, %0d cycles", name, status0, status1, run_cycles0);
  endtask

  task automatic set_stuck(input int slice, input int macro, input int position, input logic value);
    if (slice == 0) begin
      stuck_enable0 = 1'b1;
      stuck_macro0 = macro;
      stuck_bit0 = position;
      stuck_value0 = value;
    end else begin
      stuck_enable1 = 1'b1;
      stuck_macro1 = macro;
      stuck_bit1 = position;
      stuck_value1 = value;
    end
  endtask

  // stuck bits: {slice, macro, bit, value}
  int stuck_list [12][4] = '{
    '{1, 0, 0, 1},   '{1, 1, 127, 0}, '{1, 2, 64, 1},  '{1, 3, 5, 0},
    '{1, 4, 45, 1},  '{1, 5, 0, 0},   '{1, 6, 63, 1},  '{1, 7, 17, 0},
    '{1, 8, 46, 1},  '{1, 9, 63, 0},  '{0, 6, 30, 0},  '{0, 2, 100, 1}
  };

  initial begin
    logic tdo_bit;
    logic [1023:0] data_out;
    logic [5:0] previous;
    logic [3:0] status0;
    logic [3:0] status1;
    int clears0;
    int clears1;

    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    idle_delay0 = 16;
    idle_delay1 = 40;
    stuck_enable0 = 1'b0;
    stuck_enable1 = 1'b0;
    stuck_macro0 = 0;
    stuck_macro1 = 0;
    stuck_bit0 = 0;
    stuck_bit1 = 0;
    stuck_value0 = 1'b0;
    stuck_value1 = 1'b0;
    boundary0 = '0;
    boundary1 = '0;

    // reset both domains
    $display("test_logic: reset");
    repeat (3) @(posedge tck);
    check(wrstn == 1'b0, "wrstn high while trst_n is low");
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    #13 trst_n = 1'b1;
    tap_idle(1);
    check(wrstn == 1'b1, "wrstn low in Run-Test/Idle");
    check(mbist_hold == 2'b00 && bist_mode == 2'b00, "test control active after reset");
    check(!$isunknown({tdo, wrstn, selectwir, shiftwr, capturewr, updatewr, link, chain_out}), "unknown TAP or wrapper output after reset");
    check(!$isunknown({clear_request, u_slice0.u_test.table_bist_ce, u_slice0.u_test.table_bist_we,
                       u_slice0.u_test.l6_bist_ce, u_slice0.u_test.l6_bist_we, u_slice0.u_test.l7_bist_ren,
                       u_slice0.u_test.l7_bist_wen, u_slice0.u_test.l8_bist_ce, u_slice0.u_test.l8_bist_we}),
          "unknown test block control after reset");

    // identification
    $display("test_logic: IDCODE");
    shift_dr('0, 32, data_out);
    check(data_out[31:0] == IDCODE, $sformatf("IDCODE read %h", data_out[31:0]));

    // bypass, named and unassigned
    $display("test_logic: BYPASS");
    set_ir(IR_BYPASS);
    shift_dr(1024'h1A5, 9, data_out);
    check(data_out[8:0] == 9'h14A, $sformatf("BYPASS read %h", data_out[8:0]));
    set_ir(4'b0110);
    shift_dr(1024'h0F3, 9, data_out);
    check(data_out[8:0] == 9'h1E6, $sformatf("unassigned code read %h", data_out[8:0]));

    // wrapper instructions
    $display("test_logic: WIR write and read back");
    write_wirs(WS_SAMPLE, WS_SAMPLE, previous);
    check(previous == {WS_BYPASS, WS_BYPASS}, $sformatf("WIRs after reset %b", previous));
    check(selectwir == 1'b1, "selectwir low under WIR_ACCESS");
    write_wirs(WS_SAMPLE, WS_SAMPLE, previous);
    check(previous == {WS_SAMPLE, WS_SAMPLE}, $sformatf("WIRs read back %b", previous));

    // boundary register
    $display("test_logic: WBR sample, %0d cells a slice", WBR_LENGTH);
    for (int i = 0; i < WBR_LENGTH; i++) begin
      boundary0[i] = 1'($urandom_range(0, 1));
      boundary1[i] = 1'($urandom_range(0, 1));
    end
    set_ir(IR_WDR_ACCESS);
    check(selectwir == 1'b0, "selectwir high under WDR_ACCESS");
    shift_dr('0, 2 * WBR_LENGTH, data_out);
    check(data_out[346:0] == boundary0, "slice 0 WBR mismatch");
    check(data_out[693:347] == boundary1, "slice 1 WBR mismatch");

    // wrapper bypass
    $display("test_logic: WBY");
    write_wirs(WS_BYPASS, 3'b111, previous);
    set_ir(IR_WDR_ACCESS);
    shift_dr(1024'h2D3, 10, data_out);
    check(data_out[9:0] == {8'hD3, 2'b00}, $sformatf("WBY chain read %h", data_out[9:0]));

    // clean run on both slices
    $display("test_logic: MBIST clean run");
    write_wirs(WS_MBIST, WS_MBIST, previous);
    check(previous == {3'b111, WS_BYPASS}, $sformatf("WIRs read back %b", previous));
    repeat (8) @(posedge clk);
    check(mbist_hold == 2'b11, "mbist_hold low after WS_MBIST");
    wait_bist_mode(2'b11, 500);
    set_ir(IR_WDR_ACCESS);
    mbist_scan(1'b0, 1'b0, status0, status1);
    check(status0 == 4'b0000 && status1 == 4'b0000, $sformatf("status before a run %b %b", status0, status1));
    run_bist(1'b0, 1'b0, "clean");

    // one stuck bit at a time
    foreach (stuck_list[entry]) begin
      set_stuck(stuck_list[entry][0], stuck_list[entry][1], stuck_list[entry][2], 1'(stuck_list[entry][3]));
      run_bist(stuck_list[entry][0] == 0, stuck_list[entry][0] == 1,
               $sformatf("slice %0d macro %0d bit %0d stuck at %0d", stuck_list[entry][0],
                         stuck_list[entry][1], stuck_list[entry][2], stuck_list[entry][3]));
      stuck_enable0 = 1'b0;
      stuck_enable1 = 1'b0;
    end
    run_bist(1'b0, 1'b0, "clean again");

    // Capture-DR on the 64th rising edge after the start misses done, on the 67th sees it
    $display("test_logic: done as seen through the TAP");
    mbist_scan(1'b1, 1'b1, status0, status1);
    tap_idle(60);
    mbist_scan(1'b0, 1'b0, status0, status1);
    check(status0 == 4'b1000 && status1 == 4'b1000, $sformatf("status at edge 64 %b %b", status0, status1));
    wait_done(status0, status1);
    mbist_scan(1'b1, 1'b1, status0, status1);
    tap_idle(63);
    mbist_scan(1'b0, 1'b0, status0, status1);
    check(status0 == 4'b0010 && status1 == 4'b0010, $sformatf("status at edge 67 %b %b", status0, status1));

    // leaving mbist clears each slice once
    $display("test_logic: leave mbist");
    clears0 = clear_count0;
    clears1 = clear_count1;
    write_wirs(WS_BYPASS, WS_BYPASS, previous);
    wait_bist_mode(2'b00, 50);
    repeat (4) @(posedge clk);
    check(clear_count0 == clears0 + 1 && clear_count1 == clears1 + 1, "one clear request on leaving mbist");
    check(mbist_hold == 2'b00, "mbist_hold high after leaving mbist");

    // start given before the hand-over is held
    $display("test_logic: start before bist_mode");
    idle_delay1 = 4000;
    write_wirs(WS_MBIST, WS_MBIST, previous);
    set_ir(IR_WDR_ACCESS);
    mbist_scan(1'b1, 1'b1, status0, status1);
    check(bist_mode[1] == 1'b0, "slice 1 took the macros over a busy core");
    wait_done(status0, status1);
    check(status0 == 4'b0010 && status1 == 4'b0010, $sformatf("held start %b %b", status0, status1));
    check(run_cycles1 == RUN_CYCLES, $sformatf("held start run took %0d cycles", run_cycles1));
    idle_delay1 = 40;

    // TAP reset by trst_n in mid-run
    $display("test_logic: trst_n in mid-run");
    clears0 = clear_count0;
    clears1 = clear_count1;
    mbist_scan(1'b1, 1'b1, status0, status1);
    repeat (1000) @(posedge clk);
    check(u_slice0.u_test.mbist_running && u_slice1.u_test.mbist_running, "not running before trst_n");
    trst_n = 1'b0;
    #1 check(wrstn == 1'b0, "wrstn high during trst_n");
    wait_bist_mode(2'b00, 10);
    repeat (4) @(posedge clk);
    check(clear_count0 == clears0 + 1 && clear_count1 == clears1 + 1, "one clear request after trst_n");
    check(!u_slice0.u_test.mbist_running && !u_slice0.u_test.mbist_done, "slice 0 BIST still active");
    check(!u_slice1.u_test.mbist_running && !u_slice1.u_test.mbist_done, "slice 1 BIST still active");
    #50 trst_n = 1'b1;
    tap_idle(1);
    shift_dr('0, 32, data_out);
    check(data_out[31:0] == IDCODE, "IDCODE not selected after trst_n");
    write_wirs(WS_MBIST, WS_MBIST, previous);
    check(previous == {WS_BYPASS, WS_BYPASS}, $sformatf("WIRs after trst_n %b", previous));
    wait_bist_mode(2'b11, 500);
    set_ir(IR_WDR_ACCESS);
    mbist_scan(1'b0, 1'b0, status0, status1);
    check(status0 == 4'b0000 && status1 == 4'b0000, $sformatf("result left after trst_n %b %b", status0, status1));

    // TAP reset by five tms ones in mid-run
    $display("test_logic: tms reset in mid-run");
    clears0 = clear_count0;
    mbist_scan(1'b1, 1'b1, status0, status1);
    repeat (1000) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, tdo_bit);
    end
    check(wrstn == 1'b0, "wrstn high in Test-Logic-Reset");
    wait_bist_mode(2'b00, 10);
    repeat (4) @(posedge clk);
    check(clear_count0 == clears0 + 1, "one clear request after the tms reset");
    tap_idle(1);
    shift_dr('0, 32, data_out);
    check(data_out[31:0] == IDCODE, "IDCODE not selected after the tms reset");

    // core reset in mid-run ends the run without a result
    $display("test_logic: rst_n in mid-run");
    write_wirs(WS_MBIST, WS_MBIST, previous);
    wait_bist_mode(2'b11, 500);
    set_ir(IR_WDR_ACCESS);
    clears0 = clear_count0;
    mbist_scan(1'b1, 1'b1, status0, status1);
    repeat (1000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1 check(bist_mode == 2'b00 && !u_slice0.u_test.mbist_running, "BIST active during rst_n");
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    check(clear_count0 == clears0, "clear request from a core reset");
    wait_bist_mode(2'b11, 500);
    mbist_scan(1'b0, 1'b0, status0, status1);
    check(status0 == 4'b0000 && status1 == 4'b0000, $sformatf("result left after rst_n %b %b", status0, status1));
    run_bist(1'b0, 1'b0, "after rst_n");

    // test_mode keeps the slice out of mbist
    $display("test_logic: test_mode");
    test_mode = 1'b1;
    #0.1 check(bist_mode == 2'b00 && mbist_hold == 2'b00, "bist_mode or mbist_hold high in test_mode");
    repeat (50) @(posedge clk);
    check(bist_mode == 2'b00 && mbist_hold == 2'b00, "bist_mode or mbist_hold high in test_mode");
    test_mode = 1'b0;
    wait_bist_mode(2'b11, 500);

    check(slice_errors0 == 0 && slice_errors1 == 0, "hand-over checks failed");
    if (errors == 0) begin
      $display("test_logic: PASS");
    end else begin
      $fatal(1, "test_logic: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    $fatal(1, "test_logic: watchdog expired");
  end

endmodule
