// Top reset X check
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 600;
  localparam int OUTPUTS = 5;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  wire         desc0_ready;
  wire         desc1_ready;
  wire         rpt_tvalid;
  wire [255:0] rpt_tdata;
  wire         rpt_tlast;
  wire         tdo;

  always #0.5ns clk = !clk;
  always #20ns tck = !tck;

  // Hold TMS high to keep the TAP in Test-Logic-Reset after trst_n rises
  fsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (1'b0),
    .desc0_ready (desc0_ready),
    .desc0_data  ('0),
    .desc1_valid (1'b0),
    .desc1_ready (desc1_ready),
    .desc1_data  ('0),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (1'b1),
    .rpt_tdata   (rpt_tdata),
    .rpt_tlast   (rpt_tlast),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // control outputs under check
  string names [OUTPUTS] = '{"desc0_ready", "desc1_ready", "rpt_tvalid", "rpt_tlast", "tdo"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {tdo, rpt_tlast, rpt_tvalid, desc1_ready, desc0_ready};

  // Release the TAP reset after two and a half tck periods
  initial begin
    #100ns;
    trst_n = 1'b1;
    $display("xcheck: trst_n rises at %0.1f ns", $realtime);
  end

  initial begin
    int unknown [OUTPUTS];
    int first_known [OUTPUTS];
    int first_failure [OUTPUTS];
    int ready_rose;
    int failures;
    int cycle;

    foreach (names[i]) begin
      unknown[i] = 0;
      first_known[i] = -1;
      first_failure[i] = -1;
    end
    ready_rose = -1;
    $display("xcheck: rst_n low for %0d cycles from an all-X start, then %0d cycles after it rises",
             RESET_CYCLES, RUN_CYCLES);
    $display("xcheck: checking %0d control outputs from cycle %0d", OUTPUTS, CHECK_FROM);

    // Sample on every falling edge of clk, half a cycle after the outputs change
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
      if (desc0_ready === 1'b1 && desc1_ready === 1'b1 && ready_rose < 0) begin
        ready_rose = cycle;
        $display("xcheck: desc0_ready and desc1_ready rise on rising edge %0d of clk after rst_n",
                 cycle - RESET_CYCLES);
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
    if (ready_rose < 0) begin
      $display("xcheck: note the inputs were still held at the end of the run");
    end

    if (failures == 0) begin
      $display("XCHECK PASS: fsr_top, %0d control outputs known for %0d cycles",
               OUTPUTS, RESET_CYCLES + RUN_CYCLES - CHECK_FROM);
    end else begin
      $display("XCHECK FAIL: fsr_top, %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $error("xcheck: %0d control outputs unknown", failures);
    end
    $finish;
  end

endmodule
