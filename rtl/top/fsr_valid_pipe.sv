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
  // bit 0 is low. The registers keep the name stage, which the layout's
  // spine placement looks for.
  logic [WIDTH-1:0] stage [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [WIDTH-1:0] source;
    logic             payload_clk;

    if (s == 0) begin : g_first
      assign source = data_in;
    end else begin : g_next
      assign source = stage[s-1];
    end

    fsr_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (source[0]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stage[s][WIDTH-1:1] <= source[WIDTH-1:1];
    end

    always_ff @(posedge clk) begin
      stage[s][0] <= source[0];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
