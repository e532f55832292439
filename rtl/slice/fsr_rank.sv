// Rank divider
module fsr_rank
  import fsr_pkg::*;
#(
  parameter int PAIR_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_second,
  input  logic [63:0]           in_fingerprint,
  input  logic [15:0]           in_bytes,
  input  logic [7:0]            in_weight,
  input  logic [PAIR_WIDTH-1:0] in_pair,
  output logic                  out_valid,
  output logic                  out_second,
  output logic [35:0]           out_rank,
  output logic [15:0]           out_bytes,
  output logic [PAIR_WIDTH-1:0] out_pair
);

  // Two quotient bits a stage after the leading one
  localparam int DIGITS = 15;

  // One radix-4 restoring step, giving {digit, remainder}. A difference that
  // is kept lies below the divisor, so its bits 34 to 32 are all clear.
  function automatic logic [33:0] divide_step(logic [31:0] remainder, logic [23:0] divisor,
                                              logic [25:0] divisor3);
    logic [34:0] shifted;
    logic [34:0] minus1;
    logic [34:0] minus2;
    logic [34:0] minus3;
    shifted = {1'b0, remainder, 2'b00};
    minus1 = shifted - {3'b000, divisor, 8'h00};
    minus2 = shifted - {2'b00, divisor, 9'h000};
    minus3 = shifted - {1'b0, divisor3, 8'h00};
    if (minus3[34:32] == 3'b000) begin
      return {2'd3, minus3[31:0]};
    end else if (minus2[34:32] == 3'b000) begin
      return {2'd2, minus2[31:0]};
    end else if (minus1[34:32] == 3'b000) begin
      return {2'd1, minus1[31:0]};
    end
    return {2'd0, shifted[31:0]};
  endfunction

  // stage valids, cleared by reset
  logic              norm_valid;
  logic              mult_valid;
  logic [DIGITS-1:0] digit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      mult_valid <= 1'b0;
      digit_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      norm_valid <= in_valid;
      mult_valid <= norm_valid;
      digit_valid <= {digit_valid[DIGITS-2:0], mult_valid};
      out_valid <= digit_valid[DIGITS-1];
    end
  end

  // Stage 1: normalize the byte count and the weight, and shift the hash word
  // by 16 and 8. Its finer shifts wait for stage 2 to keep this stage short
  // behind the input pins.
  logic [31:0] dividend_coarse;
  logic [1:0]  dividend_coarse_zeros;
  logic [15:0] bytes_normal;
  logic [3:0]  bytes_zeros;
  logic [7:0]  weight_normal;
  logic [2:0]  weight_zeros;

  logic        norm_clk;
  logic [31:0] norm_dividend;
  logic [1:0]  norm_dividend_zeros;
  logic [15:0] norm_bytes;
  logic [3:0]  norm_bytes_zeros;
  logic [7:0]  norm_weight;
  logic [2:0]  norm_weight_zeros;
  logic        norm_first;
  logic [15:0] norm_byte_count_n;

  fsr_rank_normalize #(.WIDTH(32), .HIGH(4), .LOW(3)) u_dividend_coarse (
    .value  (in_fingerprint[60:29]),
    .normal (dividend_coarse),
    .zeros  (dividend_coarse_zeros)
  );

  fsr_rank_normalize #(.WIDTH(16)) u_bytes_normalize (
    .value  (in_bytes),
    .normal (bytes_normal),
    .zeros  (bytes_zeros)
  );

  fsr_rank_normalize #(.WIDTH(8)) u_weight_normalize (
    .value  (in_weight),
    .normal (weight_normal),
    .zeros  (weight_zeros)
  );

  // Copied fields alternate in polarity from one register to the next, from
  // the issue registers to out_bytes, because the kit's flops have only a QN
  // output and a copy of the same polarity needs an inverter for every bit.
  fsr_clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_dividend <= dividend_coarse;
    norm_dividend_zeros <= dividend_coarse_zeros;
    norm_bytes <= bytes_normal;
    norm_bytes_zeros <= bytes_zeros;
    norm_weight <= weight_normal;
    norm_weight_zeros <= weight_zeros;
    norm_first <= !in_second;
    norm_byte_count_n <= ~in_bytes;
  end

  // Stage 2: divisor product of two normalized factors, the hash word's fine
  // shifts and the exponent so far
  logic [23:0] product;
  logic [31:0] dividend_normal;
  logic [2:0]  dividend_fine_zeros;
  logic [5:0]  exponent;

  logic        mult_clk;
  logic [31:0] mult_dividend;
  logic [23:0] mult_product;
  logic [5:0]  mult_exponent;
  logic        mult_second;
  logic [15:0] mult_byte_count;

  assign product = norm_bytes * norm_weight;

  fsr_rank_normalize #(.WIDTH(32), .HIGH(2), .LOW(0)) u_dividend_fine (
    .value  (norm_dividend),
    .normal (dividend_normal),
    .zeros  (dividend_fine_zeros)
  );

  // E + 32 starts at 39 - lzc(u) + lzc(bytes) + lzc(weight), between 8 and 61
  assign exponent = 6'd39 - 6'({norm_dividend_zeros, dividend_fine_zeros}) + 6'(norm_bytes_zeros) +
                    6'(norm_weight_zeros);

  fsr_clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (norm_valid),
    .test_enable (scan_en),
    .gated_clk   (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    mult_dividend <= dividend_normal;
    mult_product <= product;
    mult_exponent <= exponent;
    mult_second <= !norm_first;
    mult_byte_count <= ~norm_byte_count_n;
  end

  // Stage 3: leading quotient bit. The product of normalized factors has its
  // top bit at 23 or 22, so one more shift normalizes the divisor.
  logic [23:0] divisor;
  logic [25:0] divisor3;
  logic [5:0]  exponent_base;
  logic [32:0] single_minus;
  logic [31:0] double_minus;
  logic        dividend_zero;
  logic        quotient_high;
  logic [31:0] lead_remainder;
  logic [5:0]  lead_code;

  assign divisor = mult_product[23] ? mult_product : {mult_product[22:0], 1'b0};
  assign divisor3 = {2'b00, divisor} + {1'b0, divisor, 1'b0};
  assign exponent_base = mult_product[23] ? mult_exponent : mult_exponent + 6'd1;

  assign single_minus = {1'b0, mult_dividend} - {1'b0, divisor, 8'h00};
  assign double_minus = {mult_dividend[30:0], 1'b0} - {divisor, 8'h00};
  assign quotient_high = !single_minus[32];

  // A zero hash word is the only dividend without its top bit after
  // normalization. Its code and remainder start at 0, so every digit is 0.
  assign dividend_zero = !mult_dividend[31];

  always_comb begin
    if (dividend_zero) begin
      lead_remainder = '0;
      lead_code = '0;
    end else if (quotient_high) begin
      lead_remainder = single_minus[31:0];
      lead_code = exponent_base + 6'd1;
    end else begin
      lead_remainder = double_minus;
      lead_code = exponent_base;
    end
  end

  // Stages 4 to 18: two quotient bits each, the exponent code widened by two
  // bits a stage
  logic [31:0] digit_remainder [DIGITS];
  logic [23:0] digit_divisor [DIGITS];
  logic [25:0] digit_divisor3 [DIGITS];
  logic [35:0] digit_code [DIGITS];
  logic [DIGITS-1:0] digit_load;
  logic [33:0] digit_step [DIGITS];
  logic        digit_second [DIGITS];
  logic [15:0] digit_byte_count [DIGITS];

  assign digit_load = {digit_valid[DIGITS-2:0], mult_valid};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    // Every step shifts two zeros in below the divisor, so the low remainder
    // bits of later stages are constant and are not stored.
    localparam int ZEROS = 2 * i < 8 ? 2 * i : 8;
    localparam int WIDTH = 6 + 2 * i;
    localparam logic INVERT = i % 2 == 0;

    logic              stage_clk;
    logic [31:ZEROS]   remainder;
    logic [23:0]       divisor_held;
    logic [25:0]       divisor3_held;
    logic [WIDTH-1:0]  code;
    logic              second;
    logic [15:0]       byte_count;

    fsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (digit_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (i == 0) begin : g_lead
      always_ff @(posedge stage_clk) begin
        remainder <= lead_remainder;
        divisor_held <= divisor ^ {24{INVERT}};
        divisor3_held <= divisor3 ^ {26{INVERT}};
        code <= lead_code ^ {WIDTH{INVERT}};
        second <= mult_second ^ INVERT;
        byte_count <= mult_byte_count ^ {16{INVERT}};
      end
    end else begin : g_step
      always_ff @(posedge stage_clk) begin
        remainder <= digit_step[i-1][31:ZEROS];
        divisor_held <= digit_divisor[i-1] ^ {24{INVERT}};
        divisor3_held <= digit_divisor3[i-1] ^ {26{INVERT}};
        code <= {digit_code[i-1][WIDTH-3:0], digit_step[i-1][33:32]} ^ {WIDTH{INVERT}};
        second <= digit_second[i-1] ^ INVERT;
        byte_count <= digit_byte_count[i-1] ^ {16{INVERT}};
      end
    end

    if (ZEROS > 0) begin : g_low
      assign digit_remainder[i] = {remainder, ZEROS'(0)};
    end else begin : g_full
      assign digit_remainder[i] = remainder;
    end

    assign digit_divisor[i] = divisor_held ^ {24{INVERT}};
    assign digit_divisor3[i] = divisor3_held ^ {26{INVERT}};
    assign digit_code[i] = 36'(code ^ {WIDTH{INVERT}});
    assign digit_second[i] = second ^ INVERT;
    assign digit_byte_count[i] = byte_count ^ {16{INVERT}};
    assign digit_step[i] = divide_step(digit_remainder[i], digit_divisor[i], digit_divisor3[i]);
  end

  // All ones is kept for the empty node, so that code leaves as all ones minus 1
  logic        out_clk;
  logic [35:0] final_code;
  logic        upper_ones;

  assign final_code = {digit_code[DIGITS-1][33:0], digit_step[DIGITS-1][33:32]};
  assign upper_ones = &digit_code[DIGITS-1][33:0];

  fsr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (digit_valid[DIGITS-1]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_rank <= {final_code[35:1], final_code[0] && !(upper_ones && final_code[1])};
    out_second <= digit_second[DIGITS-1];
    out_bytes <= digit_byte_count[DIGITS-1];
  end

  // Pair line. A first operation never follows another in the next cycle, so
  // its pair word moves one line register every second cycle, when the first
  // sits in the mult registers and in odd digit registers, and reaches the
  // last line register as the rank leaves.
  localparam int LINE_STAGES = (RANK_LATENCY + 1) / 2;

  logic [LINE_STAGES-1:0] line_load;
  logic [PAIR_WIDTH-1:0]  line_value [LINE_STAGES];

  assign line_load[0] = in_valid && !in_second;
  assign line_load[1] = mult_valid && !mult_second;

  for (genvar k = 2; k < LINE_STAGES; k++) begin : g_line_load
    assign line_load[k] = digit_valid[2*k-3] && !digit_second[2*k-3];
  end

  // Even line registers hold the pair word inverted, as the digit stages do.
  for (genvar k = 0; k < LINE_STAGES; k++) begin : g_line
    localparam logic INVERT = k % 2 == 0;

    logic                  line_clk;
    logic [PAIR_WIDTH-1:0] stored;

    fsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_load[k]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    if (k == 0) begin : g_head
      always_ff @(posedge line_clk) begin
        stored <= in_pair ^ {PAIR_WIDTH{INVERT}};
      end
    end else begin : g_shift
      always_ff @(posedge line_clk) begin
        stored <= line_value[k-1] ^ {PAIR_WIDTH{INVERT}};
      end
    end

    assign line_value[k] = stored ^ {PAIR_WIDTH{INVERT}};
  end

  assign out_pair = line_value[LINE_STAGES-1];

  // check the spacing of first operations
  firsts_apart: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid && !in_second |-> !(norm_valid && norm_first)
  );

endmodule
