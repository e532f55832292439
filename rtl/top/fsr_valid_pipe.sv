// Spine registers gated by valid
module fsr_valid_pipe #(
  parameter int WIDTH = 2,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Bit 0 is the valid bit and moves every cycle. The other bits load only
  // with a valid bit and hold otherwise, so their value means nothing while
  // bit 0 is low. The generate blocks keep the name stage, which the
  // layout's spine placement looks for, and each holds its own registers
  // because a register array written on two clocks is read as a memory.
  logic [WIDTH-1:0] value [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [WIDTH-1:0] source;
    logic             payload_clk;
    logic             valid;
    logic [WIDTH-1:1] payload;

    if (s == 0) begin : g_first
      assign source = data_in;
    end else begin : g_next
      assign source = value[s-1];
    end

    fsr_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (source[0]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload <= source[WIDTH-1:1];
    end

    always_ff @(posedge clk) begin
      valid <= source[0];
    end

    assign value[s] = {payload, valid};
  end

  assign data_out = value[STAGES-1];

endmodule
