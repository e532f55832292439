// Rank unit bench
`timescale 1ns/1ps

module rank_tb;
  import fsr_pkg::*;

  localparam int PAIR_WIDTH = 20;

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic                  in_valid;
  logic                  in_second;
  logic [63:0]           in_fingerprint;
  logic [15:0]           in_bytes;
  logic [7:0]            in_weight;
  logic [PAIR_WIDTH-1:0] in_pair;
  logic                  out_valid;
  logic                  out_second;
  logic [35:0]           out_rank;
  logic [15:0]           out_bytes;
  logic [PAIR_WIDTH-1:0] out_pair;

  fsr_rank #(.PAIR_WIDTH(PAIR_WIDTH)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_second      (in_second),
    .in_fingerprint (in_fingerprint),
    .in_bytes       (in_bytes),
    .in_weight      (in_weight),
    .in_pair        (in_pair),
    .out_valid      (out_valid),
    .out_second     (out_second),
    .out_rank       (out_rank),
    .out_bytes      (out_bytes),
    .out_pair       (out_pair)
  );

  int unsigned cycle;
  int unsigned errors;
  int unsigned checked;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #1_000_000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  // Exact rank of u / d: the largest E with u >= d * 2**E, then the
  // truncated fraction of q / 2**E in 30 bits
  function automatic logic [35:0] reference_rank(logic [31:0] u, logic [23:0] d);
    logic [127:0] numerator;
    logic [127:0] denominator;
    logic [127:0] quotient;
    int           exponent;
    logic [35:0]  rank;
    if (u == 0) return '0;
    numerator = 128'(u) << 54;
    exponent = 31;
    while ((128'(d) << (exponent + 54)) > numerator) begin
      exponent--;
    end
    denominator = 128'(d) << (exponent + 24);
    quotient = numerator / denominator;
    rank = {6'(exponent + 32), 30'(quotient - (128'd1 << 30))};
    if (rank == '1) rank = rank - 1;
    return rank;
  endfunction

  // Results expected RANK_LATENCY cycles after each input. The monitor samples
  // on the rising edge, half a cycle after the driver, and drops every
  // expectation while reset is low.
  typedef struct {
    int unsigned           when;
    logic [35:0]           rank;
    logic                  second;
    logic [15:0]           bytes;
    logic [PAIR_WIDTH-1:0] pair;
    logic [31:0]           dividend;
    logic [23:0]           divisor;
  } result_t;

  result_t expected [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
    end else if (expected.size() > 0 && expected[0].when == cycle) begin
      if (out_valid !== 1'b1) begin
        $display("ERROR no result for u %h d %0d at cycle %0d", expected[0].dividend, expected[0].divisor, cycle);
        errors++;
      end else if (out_rank !== expected[0].rank || out_second !== expected[0].second
                   || out_bytes !== expected[0].bytes
                   || (!expected[0].second && out_pair !== expected[0].pair)) begin
        $display("ERROR u %h d %0d gives rank %h second %b bytes %0d pair %h, expected %h %b %0d %h",
                 expected[0].dividend, expected[0].divisor, out_rank, out_second, out_bytes, out_pair,
                 expected[0].rank, expected[0].second, expected[0].bytes, expected[0].pair);
        errors++;
      end
      checked++;
      void'(expected.pop_front());
    end else if (out_valid !== 1'b0) begin
      $display("ERROR out_valid %b without a request at cycle %0d", out_valid, cycle);
      errors++;
    end
  end

  // Present one input for a cycle. After a first operation the next input
  // is its second or waits a cycle, as the scheduler issues them, and a
  // second carries no pair word.
  logic last_first;

  task automatic apply(input logic [31:0] dividend, input logic [15:0] bytes, input logic [7:0] weight);
    result_t result;
    logic    second;
    second = 1'b0;
    if (last_first) begin
      if ($urandom % 2 == 0) begin
        second = 1'b1;
      end else begin
        @(negedge clk);
      end
    end
    in_valid = 1'b1;
    in_second = second;
    in_fingerprint = {3'($urandom), dividend, 29'($urandom)};
    in_bytes = bytes;
    in_weight = weight;
    in_pair = second ? 'x : PAIR_WIDTH'($urandom);
    result.when = cycle + RANK_LATENCY;
    result.rank = reference_rank(dividend, 24'(bytes) * 24'(weight));
    result.second = second;
    result.bytes = bytes;
    result.pair = in_pair;
    result.dividend = dividend;
    result.divisor = 24'(bytes) * 24'(weight);
    expected.push_back(result);
    @(negedge clk);
    last_first = !second;
    in_valid = 1'b0;
    in_second = 'x;
    in_fingerprint = 'x;
    in_bytes = 'x;
    in_weight = 'x;
    in_pair = 'x;
  endtask

  // Leave a cycle without input
  task automatic idle();
    @(negedge clk);
    last_first = 1'b0;
  endtask

  function automatic logic [15:0] random_bytes();
    case ($urandom % 4)
      0: return 16'(1 + $urandom % 64);
      1: return 16'(64 + $urandom % 1455);
      2: return 16'(1) << ($urandom % 16);
      default: return 16'(1 + $urandom % 65535);
    endcase
  endfunction

  function automatic logic [7:0] random_weight();
    return 8'(1 + $urandom % 255);
  endfunction

  function automatic logic [31:0] random_dividend();
    case ($urandom % 4)
      0: return $urandom >> ($urandom % 32);
      1: return 32'(1) << ($urandom % 32);
      2: return ~($urandom % 8);
      default: return $urandom;
    endcase
  endfunction

  int unsigned seed;
  int unsigned rounds;
  logic [31:0] edge_dividends [8];
  logic [15:0] edge_bytes [6];
  logic [7:0]  edge_weights [5];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20000;
    void'($urandom(seed));
    $display("rank bench: seed %0d, latency %0d, %0d random inputs", seed, RANK_LATENCY, rounds);

    rst_n = 1'b0;
    scan_en = 1'b0;
    last_first = 1'b0;
    in_valid = 1'b0;
    in_second = 1'b0;
    in_fingerprint = '0;
    in_bytes = '0;
    in_weight = '0;
    in_pair = '0;
    cycle = 0;
    errors = 0;
    checked = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if ($isunknown(out_valid)) begin
      $display("ERROR out_valid unknown after reset");
      errors++;
    end

    // directed edges, back to back
    $display("phase edges");
    apply(32'h0, 16'd1, 8'd1);
    apply(32'h0, 16'd65535, 8'd255);
    apply(32'hFFFF_FFFF, 16'd1, 8'd1);
    apply(32'hFFFF_FFFE, 16'd1, 8'd1);
    apply(32'hFFFF_FFFD, 16'd1, 8'd1);
    apply(32'h1, 16'd65535, 8'd255);
    apply(32'h1, 16'd1, 8'd1);
    apply(32'hFFFF_FFFF, 16'd65535, 8'd255);
    apply(32'h8000_0000, 16'd1, 8'd1);
    apply(32'h7FFF_FFFF, 16'd1, 8'd1);
    edge_dividends = '{32'h0, 32'h1, 32'h2, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h00FF_00FF, 32'h0001_0000};
    edge_bytes = '{16'd1, 16'd2, 16'd1500, 16'd32768, 16'd65535, 16'd64};
    edge_weights = '{8'd1, 8'd2, 8'd128, 8'd255, 8'd3};
    foreach (edge_dividends[i]) begin
      foreach (edge_bytes[j]) begin
        foreach (edge_weights[k]) begin
          apply(edge_dividends[i], edge_bytes[j], edge_weights[k]);
        end
      end
    end

    // powers of two on both sides
    $display("phase powers of two");
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 16; j++) begin
        apply(32'(1) << i, 16'(1) << j, 8'(1) << (i % 8));
      end
    end

    // quotients next to a power of two
    $display("phase near powers of two");
    for (int i = 1; i < 24; i++) begin
      apply(32'(1) << (i + 8), 16'((1 << (i % 16)) + 1), 8'd1);
      apply((32'(1) << (i + 8)) - 1, 16'(1 << (i % 16)), 8'd1);
      apply(32'(3 * 65535 * 255), 16'd65535, 8'd255);
    end

    // random, every cycle and with gaps
    $display("phase random");
    for (int step = 0; step < rounds; step++) begin
      apply(random_dividend(), random_bytes(), random_weight());
      if ($urandom % 8 == 0) begin
        repeat ($urandom % 4) idle();
      end
    end

    // reset with results in flight drops them
    $display("phase reset in flight");
    for (int step = 0; step < 6; step++) begin
      apply($urandom, random_bytes(), random_weight());
    end
    rst_n = 1'b0;
    idle();
    rst_n = 1'b1;
    apply(32'h1234_5678, 16'd100, 8'd7);

    repeat (RANK_LATENCY + 3) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d results missing", expected.size());
      errors++;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d results checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
