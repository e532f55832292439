// Slice reset X check
`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 600;
  localparam int OUTPUTS = 5;

  logic clk = 1'b0;
  logic wrck = 1'b0;
  logic rst_n = 1'b0;
  logic wrstn = 1'b0;

  wire         lane0_credit;
  wire         lane1_credit;
  wire         out_valid;
  wire [159:0] out_data;
  wire         out_last;
  wire         wso;

  always #0.5ns clk = !clk;
  always #20ns wrck = !wrck;

  fsr_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane0_valid  (1'b0),
    .lane0_data   ('0),
    .lane1_valid  (1'b0),
    .lane1_data   ('0),
    .lane0_credit (lane0_credit),
    .lane1_credit (lane1_credit),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (out_data),
    .out_last     (out_last),
    .wrck         (wrck),
    .wrstn        (wrstn),
    .selectwir    (1'b0),
    .shiftwr      (1'b0),
    .capturewr    (1'b0),
    .updatewr     (1'b0),
    .wsi          (1'b0),
    .wso          (wso),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // control outputs under check
  string names [OUTPUTS] = '{"lane0_credit", "lane1_credit", "out_valid", "out_last", "wso"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {wso, out_last, out_valid, lane1_credit, lane0_credit};

  // Release the wrapper reset after two and a half wrck periods
  initial begin
    #100ns;
    wrstn = 1'b1;
    $display("xcheck: wrstn rises at %0.1f ns", $realtime);
  end

  initial begin
    int unknown [OUTPUTS];
    int first_known [OUTPUTS];
    int first_failure [OUTPUTS];
    int failures;
    int cycle;

    foreach (names[i]) begin
      unknown[i] = 0;
      first_known[i] = -1;
      first_failure[i] = -1;
    end
    $display("xcheck: rst_n low for %0d cycles from an all-X start, then %0d cycles after it rises",
             RESET_CYCLES, RUN_CYCLES);
    $display("xcheck: checking %0d control outputs from cycle %0d", OUTPUTS, CHECK_FROM);

    // Sample on every falling edge, half a cycle after the outputs change
    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("xcheck: rst_n rises at cycle %0d", cycle);
      end
      foreach (names[i]) begin
        if (!$isunknown(controls[i]) && first_known[i] < 0) begin
          first_known[i] = cycle;
        end
        if ($isunknown(controls[i]) && cycle >= CHECK_FROM) begin
          unknown[i]++;
          if (first_failure[i] < 0) begin
            first_failure[i] = cycle;
            $display("xcheck: %s is %b at cycle %0d", names[i], controls[i], cycle);
          end
        end
      end
      if (cycle > RESET_CYCLES && (cycle - RESET_CYCLES) % 200 == 0) begin
        $display("xcheck: %0d cycles after reset", cycle - RESET_CYCLES);
      end
    end

    failures = 0;
    foreach (names[i]) begin
      if (unknown[i] == 0) begin
        $display("xcheck: %s known from cycle %0d", names[i], first_known[i]);
      end else begin
        $display("xcheck: FAIL %s unknown in %0d cycles, first at cycle %0d",
                 names[i], unknown[i], first_failure[i]);
        failures++;
      end
    end
    if ($isunknown(out_data)) begin
      $display("xcheck: note out_data holds unknown bits while out_valid is low");
    end

    if (failures == 0) begin
      $display("XCHECK PASS: fsr_slice, %0d control outputs known for %0d cycles",
               OUTPUTS, RESET_CYCLES + RUN_CYCLES - CHECK_FROM);
    end else begin
      $display("XCHECK FAIL: fsr_slice, %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $error("xcheck: %0d control outputs unknown", failures);
    end
    $finish;
  end

endmodule
