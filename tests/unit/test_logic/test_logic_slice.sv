// Slice harness for the test logic bench
module test_logic_slice (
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
  input  int           idle_delay,
  input  logic         stuck_enable,
  input  int           stuck_macro,
  input  int           stuck_bit,
  input  logic         stuck_value,
  output logic         core_idle,
  output logic         mbist_hold,
  output logic         bist_mode,
  output logic         clear_request,
  output int           clear_count,
  output int           run_cycles,
  output int           errors
);

  logic [3:0]   table_bist_ce;
  logic [3:0]   table_bist_we;
  logic [7:0]   table_bist_addr;
  logic [127:0] table_bist_wdata;
  logic [511:0] table_bist_rdata;
  logic [1:0]   l6_bist_ce;
  logic [1:0]   l6_bist_we;
  logic [4:0]   l6_bist_addr;
  logic [45:0]  l6_bist_wdata;
  logic [91:0]  l6_bist_rdata;
  logic [1:0]   l7_bist_ren;
  logic [5:0]   l7_bist_raddr;
  logic [1:0]   l7_bist_wen;
  logic [5:0]   l7_bist_waddr;
  logic [63:0]  l7_bist_wdata;
  logic [127:0] l7_bist_rdata;
  logic [1:0]   l8_bist_ce;
  logic [1:0]   l8_bist_we;
  logic [6:0]   l8_bist_addr;
  logic [63:0]  l8_bist_wdata;
  logic [127:0] l8_bist_rdata;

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
    .rst_n            (rst_n),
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

  // Force one bit of one macro's BIST write data, numbered as the
  // controller's mismatch vector: 0-3 table, 4-5 level 6, 6-7 level 7,
  // 8-9 level 8, left bank first.
  function automatic logic [127:0] corrupt(input logic [127:0] word, input int macro);
    logic [127:0] result;
    result = word;
    if (stuck_enable && (macro == stuck_macro)) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  // table banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_table
    logic [127:0] write_data;

    assign write_data = corrupt(table_bist_wdata, bank);

    fsr_sram_256x128 u_sram (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (128'd0),
      .bist_ce    (table_bist_ce[bank]),
      .bist_we    (table_bist_we[bank]),
      .bist_addr  (table_bist_addr),
      .bist_wdata (write_data),
      .rdata      (table_bist_rdata[128*bank +: 128])
    );
  end

  // heap banks, left then right
  for (genvar side = 0; side < 2; side++) begin : g_heap
    logic [127:0] l6_data;
    logic [127:0] l7_data;
    logic [127:0] l8_data;

    assign l6_data = corrupt({82'd0, l6_bist_wdata}, 4 + side);
    assign l7_data = corrupt({64'd0, l7_bist_wdata}, 6 + side);
    assign l8_data = corrupt({64'd0, l8_bist_wdata}, 8 + side);

    fsr_sram_32x46 u_level6 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (5'd0),
      .wdata      (46'd0),
      .bist_ce    (l6_bist_ce[side]),
      .bist_we    (l6_bist_we[side]),
      .bist_addr  (l6_bist_addr),
      .bist_wdata (l6_data[45:0]),
      .rdata      (l6_bist_rdata[46*side +: 46])
    );

    fsr_sram_64x64 u_level7 (
      .clk               (clk),
      .bist_mode         (bist_mode),
      .read_enable       (1'b0),
      .read_addr         (6'd0),
      .write_enable      (1'b0),
      .write_addr        (6'd0),
      .wdata             (64'd0),
      .bist_read_enable  (l7_bist_ren[side]),
      .bist_read_addr    (l7_bist_raddr),
      .bist_write_enable (l7_bist_wen[side]),
      .bist_write_addr   (l7_bist_waddr),
      .bist_wdata        (l7_data[63:0]),
      .rdata             (l7_bist_rdata[64*side +: 64])
    );

    fsr_sram_128x64 u_level8 (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (7'd0),
      .wdata      (64'd0),
      .bist_ce    (l8_bist_ce[side]),
      .bist_we    (l8_bist_we[side]),
      .bist_addr  (l8_bist_addr),
      .bist_wdata (l8_data[63:0]),
      .rdata      (l8_bist_rdata[64*side +: 64])
    );
  end

  // Model the core: it drains idle_delay cycles after the hold rises and
  // is busy for 128 cycles after each clear request and after reset.
  int hold_cycles;
  int clear_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_cycles <= 0;
      clear_left <= 128;
    end else begin
      hold_cycles <= mbist_hold ? hold_cycles + 1 : 0;
      if (clear_request) begin
        clear_left <= 128;
      end else if (clear_left != 0) begin
        clear_left <= clear_left - 1;
      end
    end
  end

  assign core_idle = mbist_hold && (hold_cycles >= idle_delay) && (clear_left == 0);

  // check the hand-over rules
  logic reset_before;
  logic bist_before;
  logic idle_before;
  logic test_before;

  initial begin
    errors = 0;
    clear_count = 0;
    run_cycles = 0;
  end

  always @(posedge clk) begin
    reset_before <= rst_n;
    bist_before <= bist_mode;
    idle_before <= core_idle;
    test_before <= test_mode;
    if (clear_request) begin
      clear_count <= clear_count + 1;
    end
    if (bist_mode && !bist_before && !idle_before && !test_before) begin
      $error("%m: bist_mode rose over a busy core");
      errors <= errors + 1;
    end
    if (bist_mode && !mbist_hold) begin
      $error("%m: bist_mode high without mbist_hold");
      errors <= errors + 1;
    end
    if (clear_request && !(bist_before && !bist_mode) && !test_before) begin
      $error("%m: clear_request without a fall of bist_mode");
      errors <= errors + 1;
    end
    if (reset_before && !test_mode && bist_before && !bist_mode && !clear_request) begin
      $error("%m: bist_mode fell without clear_request");
      errors <= errors + 1;
    end
  end

  // Check every operation on the BIST buses against March C-, numbered
  // from the start of the run: w0 up, r0 w1 up, r1 w0 up, r0 w1 down,
  // r1 w0 down, r0 down, each group only below its depth.
  function automatic void march_op(input int index, output int address, output logic write, output logic data);
    int step;
    if (index < 256) begin
      address = index;
      write = 1'b1;
      data = 1'b0;
    end else if (index < 2304) begin
      step = index - 256;
      address = (step % 512) / 2;
      if (step >= 1024) begin
        address = 255 - address;
      end
      write = (step % 2) == 1;
      data = write ? ((step / 512) % 2 == 0) : ((step / 512) % 2 == 1);
    end else begin
      address = 255 - (index - 2304);
      write = 1'b0;
      data = 1'b0;
    end
  endfunction

  int op_index;
  logic done_before;
  int expected_address;
  logic expected_write;
  logic expected_data;

  always @(posedge clk) begin
    if (u_test.bist_start && !u_test.mbist_running) begin
      op_index <= 0;
    end else if (bist_mode && table_bist_ce[0]) begin
      march_op(op_index, expected_address, expected_write, expected_data);
      op_index <= op_index + 1;
      if (table_bist_ce != 4'hF || table_bist_we != {4{expected_write}} || table_bist_addr != 8'(expected_address)
          || (expected_write && table_bist_wdata != {128{expected_data}})) begin
        $error("%m: table operation %0d is not March C-", op_index);
        errors <= errors + 1;
      end
      if (l6_bist_ce != {2{expected_address < 32}} || l6_bist_we != {2{expected_address < 32 && expected_write}}
          || l6_bist_addr != 5'(expected_address) || (expected_write && l6_bist_wdata != {46{expected_data}})) begin
        $error("%m: level 6 operation %0d is not March C-", op_index);
        errors <= errors + 1;
      end
      if (l7_bist_ren != {2{expected_address < 64 && !expected_write}} || l7_bist_wen != {2{expected_address < 64 && expected_write}}
          || l7_bist_raddr != 6'(expected_address) || l7_bist_waddr != 6'(expected_address)
          || (expected_write && l7_bist_wdata != {64{expected_data}})) begin
        $error("%m: level 7 operation %0d is not March C-", op_index);
        errors <= errors + 1;
      end
      if (l8_bist_ce != {2{expected_address < 128}} || l8_bist_we != {2{expected_address < 128 && expected_write}}
          || l8_bist_addr != 7'(expected_address) || (expected_write && l8_bist_wdata != {64{expected_data}})) begin
        $error("%m: level 8 operation %0d is not March C-", op_index);
        errors <= errors + 1;
      end
    end
    if (u_test.mbist_done && !done_before && op_index != 2560) begin
      $error("%m: run ended after %0d operations", op_index);
      errors <= errors + 1;
    end
  end

  // count the cycles of each run, start pulse to done
  int run_counter;

  always @(posedge clk) begin
    done_before <= u_test.mbist_done;
    if (u_test.bist_start && !u_test.mbist_running) begin
      run_counter <= 1;
    end else if (u_test.mbist_running) begin
      run_counter <= run_counter + 1;
    end
    if (u_test.mbist_done && !done_before) begin
      run_cycles <= run_counter;
    end
  end

endmodule
