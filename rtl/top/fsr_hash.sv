// Keyed flow hash
module fsr_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [2:0]   in_op,
  input  logic [127:0] in_key,
  input  logic [15:0]  in_bytes,
  input  logic [2:0]   in_class,
  input  logic [63:0]  seed,
  input  logic [63:0]  weights,

  output logic         out_valid,
  output logic [2:0]   out_op,
  output logic [63:0]  out_fingerprint,
  output logic [15:0]  out_bytes,
  output logic [7:0]   out_weight
);

  localparam logic [2:0] OP_PACKET = 3'd0;
  localparam logic [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] rotl64(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] round_constant(input int round);
    return 64'(round) * GOLDEN;
  endfunction

  // mix one round of {a, b}
  function automatic logic [127:0] mix(input logic [127:0] state, input logic [63:0] constant);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] f;
    a = state[127:64];
    b = state[63:0];
    f = (rotl64(a, 1) & rotl64(a, 8)) ^ rotl64(a, 2) ^ constant;
    return {b ^ f, a};
  endfunction

  // Key and mix rounds 1 and 2. A configuration entry skips the rounds as
  // {payload, 0}, so the final XOR gives back its payload.
  logic [127:0] keyed;
  logic [127:0] mixed1;
  logic         is_packet1;

  assign keyed = {in_key[127:64] ^ seed, in_key[63:0] ^ {seed[31:0], seed[63:32]}};
  assign mixed1 = mix(mix(keyed, round_constant(1)), round_constant(2));
  assign is_packet1 = (in_op == OP_PACKET);

  logic         stage1_clk;
  logic         stage1_valid;
  logic [2:0]   stage1_op;
  logic [127:0] stage1_state;
  logic [15:0]  stage1_bytes;
  logic [7:0]   stage1_weight;

  fsr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_op <= in_op;
    stage1_state <= is_packet1 ? mixed1 : {in_key[63:0], 64'b0};
    stage1_bytes <= in_bytes;
    stage1_weight <= weights[8*in_class +: 8];
  end

  // mix rounds 3 and 4
  logic [127:0] mixed2;
  logic         stage2_clk;
  logic         stage2_valid;
  logic [2:0]   stage2_op;
  logic [127:0] stage2_state;
  logic [15:0]  stage2_bytes;
  logic [7:0]   stage2_weight;

  assign mixed2 = mix(mix(stage1_state, round_constant(3)), round_constant(4));

  fsr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_op <= stage1_op;
    stage2_state <= (stage1_op == OP_PACKET) ? mixed2 : stage1_state;
    stage2_bytes <= stage1_bytes;
    stage2_weight <= stage1_weight;
  end

  // mix rounds 5 and 6 and fold
  logic [127:0] mixed3;
  logic [127:0] final_state;
  logic         stage3_clk;

  assign mixed3 = mix(mix(stage2_state, round_constant(5)), round_constant(6));
  assign final_state = (stage2_op == OP_PACKET) ? mixed3 : stage2_state;

  fsr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    out_op <= stage2_op;
    out_fingerprint <= final_state[127:64] ^ final_state[63:0];
    out_bytes <= stage2_bytes;
    out_weight <= stage2_weight;
  end

  // track valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

endmodule
