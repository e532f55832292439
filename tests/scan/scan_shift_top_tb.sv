// Top scan shift bench
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 32;
  localparam int MARGIN = 32;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Hold the TAP in reset, so every wrapper stays in bypass with its own reset asserted
  fsr_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .desc0_valid (1'b0),
    .desc0_ready (),
    .desc0_data  ('0),
    .desc1_valid (1'b0),
    .desc1_ready (),
    .desc1_data  ('0),
    .rpt_tvalid  (),
    .rpt_tready  (1'b1),
    .rpt_tdata   (),
    .rpt_tlast   (),
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // traced chains: source scan_in (ff if none), inversion and flop count
  logic [31:0]       traced [CHAINS];
  bit   [CHAINS-1:0] stimulus [$];
  logic [CHAINS-1:0] samples [$];
  bit   [31:0]       state [CHAINS];

  // Count the samples of one output that differ from one input delayed
  function automatic int mismatches(int output_chain, int input_chain, int delay, bit invert);
    int count = 0;
    for (int n = delay; n < samples.size(); n++) begin
      if (samples[n][output_chain] !== (stimulus[n - delay][input_chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string chains_file;
    int    longest;
    int    cycles;
    int    failed;
    string failed_list;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    foreach (traced[i]) begin
      traced[i] = 'x;
    end
    $readmemh(chains_file, traced);
    longest = 1;
    foreach (traced[i]) begin
      if ($isunknown(traced[i])) begin
        $fatal(1, "scan: %s gives no entry for chain %0d", chains_file, i);
      end
      longest = traced[i][15:0] > longest ? traced[i][15:0] : longest;
    end

    // Make one pseudo-random pattern per chain, long enough to fill and flush it
    cycles = 2 * longest + MARGIN;
    foreach (state[i]) begin
      state[i] = 32'h9e37_79b9 ^ (32'h0101_0101 * (i + 1));
    end
    for (int n = 0; n < cycles; n++) begin
      bit [CHAINS-1:0] bits;
      foreach (state[i]) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        bits[i] = state[i][0];
      end
      stimulus.push_back(bits);
    end
    $display("scan: %0d chains, longest traced %0d flops, shifting %0d cycles at 100 MHz",
             CHAINS, longest, cycles);

    // Shift from the all-X start, sampling before each rising edge. Every flop
    // starts unknown, so the first known bit at a scan output gives the length.
    clk = 1'b0;
    scan_in = '0;
    #5ns;
    for (int n = 0; n < cycles; n++) begin
      scan_in = stimulus[n];
      #2ns;
      samples.push_back(scan_out);
      #0.5ns;
      clk = 1'b1;
      #5ns;
      clk = 1'b0;
      #2.5ns;
      if ((n + 1) % 1000 == 0) begin
        $display("scan: %0d of %0d cycles shifted", n + 1, cycles);
      end
    end

    // Judge each chain against its trace
    failed = 0;
    failed_list = "";
    for (int i = 0; i < CHAINS; i++) begin
      int    source;
      bit    invert;
      int    length;
      int    first_known;
      int    errors;
      string problem;

      source = traced[i][31:24];
      invert = traced[i][16];
      length = traced[i][15:0];
      first_known = -1;
      for (int n = 0; n < cycles; n++) begin
        if (!$isunknown(samples[n][i])) begin
          first_known = n;
          break;
        end
      end
      errors = mismatches(i, i, length, invert);

      problem = "";
      if (source != i) begin
        problem = source == 8'hff ? ", trace found no scan input" :
                  $sformatf(", trace found scan_in[%0d]", source);
      end
      if (first_known != length) begin
        problem = {problem, first_known < 0 ? ", output never known" :
                   $sformatf(", first known bit after %0d cycles", first_known)};
      end
      if (errors != 0) begin
        problem = {problem, $sformatf(", %0d of %0d bits differ from scan_in[%0d]", errors, cycles - length, i)};
      end

      if (problem == "") begin
        $display("scan: chain %0d shifts %0d cycles, as traced, output %s",
                 i, length, invert ? "inverted" : "not inverted");
        continue;
      end

      // Name the input that this output carries, if any
      if (first_known >= 0) begin
        for (int j = 0; j < CHAINS; j++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (j != i && mismatches(i, j, first_known, polarity[0]) == 0) begin
              problem = {problem, $sformatf(", carries scan_in[%0d] after %0d cycles", j, first_known)};
            end
          end
        end
      end
      $display("scan: FAIL chain %0d, traced %0d flops%s", i, length, problem);
      failed++;
      failed_list = {failed_list, $sformatf(" %0d", i)};
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: chains%s", failed_list);
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
