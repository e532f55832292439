// Rank divider
module fsr_rank
  import fsr_pkg::*;
#(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [63:0]              in_fingerprint,
  input  logic [15:0]              in_bytes,
  input  logic [7:0]               in_weight,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     out_valid,
  output logic [35:0]              out_rank,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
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

  // Stage 1: normalize the byte count and the weight, and shift the hash word
  // by 16 and 8. Its finer shifts wait for stage 2 to keep this stage short
  // behind the input pins.
  logic [31:0] dividend_coarse;
  logic [1:0]  dividend_coarse_zeros;
  logic [15:0] bytes_normal;
  logic [3:0]  bytes_zeros;
  logic [7:0]  weight_normal;
  logic [2:0]  weight_zeros;

  logic                     norm_valid;
  logic [31:0]              norm_dividend;
  logic [1:0]               norm_dividend_zeros;
  logic [15:0]              norm_bytes;
  logic [3:0]               norm_bytes_zeros;
  logic [7:0]               norm_weight;
  logic [2:0]               norm_weight_zeros;
  logic [PAYLOAD_WIDTH-1:0] norm_payload;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      norm_dividend <= dividend_coarse;
      norm_dividend_zeros <= dividend_coarse_zeros;
      norm_bytes <= bytes_normal;
      norm_bytes_zeros <= bytes_zeros;
      norm_weight <= weight_normal;
      norm_weight_zeros <= weight_zeros;
      norm_payload <= in_payload;
    end
  end

  // Stage 2: divisor product of two normalized factors, the hash word's fine
  // shifts and the exponent so far
  logic [23:0] product;
  logic [31:0] dividend_normal;
  logic [2:0]  dividend_fine_zeros;
  logic [5:0]  exponent;

  logic                     mult_valid;
  logic [31:0]              mult_dividend;
  logic [23:0]              mult_product;
  logic [5:0]               mult_exponent;
  logic [PAYLOAD_WIDTH-1:0] mult_payload;

  assign product = norm_bytes * norm_weight;

  fsr_rank_normalize #(.WIDTH(32), .HIGH(2), .LOW(0)) u_dividend_fine (
    .value  (norm_dividend),
    .normal (dividend_normal),
    .zeros  (dividend_fine_zeros)
  );

  // E + 32 starts at 39 - lzc(u) + lzc(bytes) + lzc(weight), between 8 and 61
  assign exponent = 6'd39 - 6'({norm_dividend_zeros, dividend_fine_zeros}) + 6'(norm_bytes_zeros) +
                    6'(norm_weight_zeros);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
    end else begin
      mult_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      mult_dividend <= dividend_normal;
      mult_product <= product;
      mult_exponent <= exponent;
      mult_payload <= norm_payload;
    end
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

  logic [DIGITS-1:0]        digit_valid;
  logic [31:0]              digit_remainder [DIGITS];
  logic [23:0]              digit_divisor [DIGITS];
  logic [25:0]              digit_divisor3 [DIGITS];
  logic [PAYLOAD_WIDTH-1:0] digit_payload [DIGITS];
  logic [35:0]              digit_code [DIGITS];
  logic [33:0]              digit_step [DIGITS];

  assign divisor = mult_product[23] ? mult_product : {mult_product[22:0], 1'b0};
  assign divisor3 = {2'b00, divisor} + {1'b0, divisor, 1'b0};
  assign exponent_base = mult_product[23] ? mult_exponent : mult_exponent + 6'd1;

  assign single_minus = {1'b0, mult_dividend} - {1'b0, divisor, 8'h00};
  assign double_minus = {mult_dividend[30:0], 1'b0} - {divisor, 8'h00};
  assign quotient_high = !single_minus[32];

  // A zero hash word is the only dividend without its top bit after
  // normalization. Its code and remainder start at 0, so every digit is 0.
  assign dividend_zero = !mult_dividend[31];

  // exponent code, widened by two bits in every digit stage
  logic [5:0] lead_code;

  always_ff @(posedge clk) begin
    if (mult_valid) begin
      if (dividend_zero) begin
        lead_code <= '0;
      end else if (quotient_high) begin
        lead_code <= exponent_base + 6'd1;
      end else begin
        lead_code <= exponent_base;
      end
    end
  end

  assign digit_code[0] = 36'(lead_code);

  // Stages 4 to 18: two quotient bits each
  for (genvar i = 0; i < DIGITS; i++) begin : g_step
    assign digit_step[i] = divide_step(digit_remainder[i], digit_divisor[i], digit_divisor3[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digit_valid <= '0;
    end else begin
      digit_valid <= {digit_valid[DIGITS-2:0], mult_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (mult_valid) begin
      digit_divisor[0] <= divisor;
      digit_divisor3[0] <= divisor3;
      digit_payload[0] <= mult_payload;
      if (dividend_zero) begin
        digit_remainder[0] <= '0;
      end else if (quotient_high) begin
        digit_remainder[0] <= single_minus[31:0];
      end else begin
        digit_remainder[0] <= double_minus;
      end
    end
    for (int i = 1; i < DIGITS; i++) begin
      if (digit_valid[i-1]) begin
        digit_remainder[i] <= digit_step[i-1][31:0];
        digit_divisor[i] <= digit_divisor[i-1];
        digit_divisor3[i] <= digit_divisor3[i-1];
        digit_payload[i] <= digit_payload[i-1];
      end
    end
  end

  for (genvar i = 1; i < DIGITS; i++) begin : g_code
    localparam int WIDTH = 6 + 2 * i;

    logic [WIDTH-1:0] code;

    always_ff @(posedge clk) begin
      if (digit_valid[i-1]) begin
        code <= {digit_code[i-1][WIDTH-3:0], digit_step[i-1][33:32]};
      end
    end

    assign digit_code[i] = 36'(code);
  end

  // All ones is kept for the empty node, so that code leaves as all ones minus 1
  logic [35:0] final_code;
  logic        upper_ones;

  assign final_code = {digit_code[DIGITS-1][33:0], digit_step[DIGITS-1][33:32]};
  assign upper_ones = &digit_code[DIGITS-1][33:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= digit_valid[DIGITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (digit_valid[DIGITS-1]) begin
      out_rank <= {final_code[35:1], final_code[0] && !(upper_ones && final_code[1])};
      out_payload <= digit_payload[DIGITS-1];
    end
  end

endmodule
