// Descriptor ingress
module fsr_ingress #(
  parameter int CROSSING_STAGES = 4,
  parameter int NOTICE_DELAY = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // MAC port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [319:0] desc_data,
  input  logic         hold,

  // configuration notices between the two ends
  output logic         notice_out_valid,
  output logic         notice_out_weights,
  output logic [63:0]  notice_out_payload,
  input  logic         notice_in_valid,
  input  logic         notice_in_weights,
  input  logic [63:0]  notice_in_payload,

  // delay line output and this end's configuration
  output logic         line_valid,
  output logic [2:0]   line_op,
  output logic [127:0] line_key,
  output logic [15:0]  line_bytes,
  output logic [2:0]   line_class,
  output logic [63:0]  seed,
  output logic [63:0]  weights
);

  localparam int LINE_STAGES = CROSSING_STAGES;
  localparam int ENTRY_WIDTH = 3 + 128 + 16 + 3;
  localparam logic [2:0] OP_PACKET = 3'd0;
  localparam logic [2:0] OP_SEED = 3'd1;
  localparam logic [2:0] OP_WEIGHTS = 3'd2;
  localparam logic [63:0] WEIGHTS_RESET = 64'h0101_0101_0101_0101;

  function automatic logic [127:0] rotl128(input logic [127:0] value, input int amount);
    return (value << amount) | (value >> (128 - amount));
  endfunction

  // Clear ready asynchronously from this end's own reset synchronizer, so
  // the pin falls as rst_n asserts and still leaves a flop with no gate after it.
  logic ready_q;
  logic accept;

  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable) begin
      ready_q <= 1'b0;
    end else if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !hold;
    end
  end

  assign desc_ready = ready_q;
  assign accept = desc_valid & ready_q;

  // capture the descriptor
  logic         input_clk;
  logic         input_valid;
  logic [319:0] input_data;

  fsr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // decode and compress
  logic [15:0]  input_bytes;
  logic [7:0]   input_class;
  logic         is_config;
  logic         known_opcode;
  logic [127:0] compressed;

  assign input_bytes = input_data[311:296];
  assign input_class = input_data[319:312];
  assign is_config = (input_bytes == 16'd0);
  assign known_opcode = (input_class >= 8'h01) && (input_class <= 8'h05);
  assign compressed = input_data[127:0]
                    ^ rotl128(input_data[255:128], 41)
                    ^ rotl128({88'b0, input_data[295:256]}, 83);

  // Unknown opcodes are accepted and dropped here. A configuration entry
  // carries its payload in the low half of the key.
  logic                   decoded_clk;
  logic                   decoded_valid;
  logic [ENTRY_WIDTH-1:0] decoded;

  fsr_clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    if (is_config) begin
      decoded <= {input_class[2:0], 64'b0, input_data[63:0], input_bytes, input_class[7:5]};
    end else begin
      decoded <= {OP_PACKET, compressed, input_bytes, input_class[7:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= input_valid & (!is_config | known_opcode);
    end
  end

  // Notify the other end from the input register, a cycle ahead of the
  // entry's own decode stage.
  assign notice_out_valid = input_valid & is_config & ((input_class == 8'(OP_SEED)) | (input_class == 8'(OP_WEIGHTS)));
  assign notice_out_weights = (input_class[2:0] == OP_WEIGHTS);
  assign notice_out_payload = input_data[63:0];

  // Delay the entry as long as the crossing, so with the decode stage a
  // notice from the other end lands before any later descriptor reaches
  // this end's hash. The line runs on the free clock, because under load
  // it moves a descriptor nearly every cycle, and gating each stage cost a
  // hold buffer on most of its bits.
  logic                   stage_valid [LINE_STAGES];
  logic [ENTRY_WIDTH-1:0] stage_entry [LINE_STAGES];

  always_ff @(posedge clk) begin
    stage_entry[0] <= decoded;
    for (int s = 1; s < LINE_STAGES; s++) begin
      stage_entry[s] <= stage_entry[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LINE_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= decoded_valid;
      for (int s = 1; s < LINE_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  assign line_valid = stage_valid[LINE_STAGES-1];
  assign {line_op, line_key, line_bytes, line_class} = stage_entry[LINE_STAGES-1];

  // align the other end's notice
  logic        foreign_valid;
  logic        foreign_weights;
  logic [63:0] foreign_payload;

  if (NOTICE_DELAY == 0) begin : g_notice_direct
    assign foreign_valid = notice_in_valid;
    assign foreign_weights = notice_in_weights;
    assign foreign_payload = notice_in_payload;
  end else begin : g_notice_delayed
    fsr_valid_pipe #(
      .WIDTH  (66),
      .STAGES (NOTICE_DELAY)
    ) u_notice_delay (
      .clk      (clk),
      .scan_en  (scan_en),
      .data_in  ({notice_in_payload, notice_in_weights, notice_in_valid}),
      .data_out ({foreign_payload, foreign_weights, foreign_valid})
    );
  end

  // This end's own entry is applied first and the other end's notice after
  // it, because the notice always comes later in the sequence.
  logic own_seed;
  logic own_weights;
  logic foreign_seed;
  logic foreign_weights_valid;

  assign own_seed = line_valid & (line_op == OP_SEED);
  assign own_weights = line_valid & (line_op == OP_WEIGHTS);
  assign foreign_seed = foreign_valid & !foreign_weights;
  assign foreign_weights_valid = foreign_valid & foreign_weights;

  // load the seed and the weights through their own clock gates
  logic seed_clk;
  logic weights_clk;

  fsr_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (!rst_n | foreign_seed | own_seed),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  fsr_clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (!rst_n | foreign_weights_valid | own_weights),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      seed <= 64'b0;
    end else if (foreign_seed) begin
      seed <= foreign_payload;
    end else begin
      seed <= line_key[63:0];
    end
  end

  always_ff @(posedge weights_clk) begin
    if (!rst_n) begin
      weights <= WEIGHTS_RESET;
    end else if (foreign_weights_valid) begin
      weights <= foreign_payload;
    end else begin
      weights <= line_key[63:0];
    end
  end

endmodule
