// Leading-zero normalizer
module fsr_rank_normalize #(
  parameter int WIDTH = 32,
  parameter int HIGH = $clog2(WIDTH) - 1,
  parameter int LOW = 0
) (
  input  logic [WIDTH-1:0]    value,
  output logic [WIDTH-1:0]    normal,
  output logic [HIGH-LOW:0]   zeros
);

  logic [WIDTH-1:0] partial [LOW:HIGH+1];

  assign partial[HIGH+1] = value;

  // shift by 2**HIGH down to 2**LOW while the top bits are clear
  for (genvar s = HIGH; s >= LOW; s--) begin : g_shift
    assign zeros[s-LOW] = partial[s+1][WIDTH-1 -: 2 ** s] == '0;
    assign partial[s] = zeros[s-LOW] ? partial[s+1] << 2 ** s : partial[s+1];
  end

  assign normal = partial[LOW];

endmodule
