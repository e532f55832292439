// Core reset synchronizer
module fsr_reset_sync #(
  parameter int OUTPUTS = 1,
  parameter int LENGTH = 8,
  parameter bit CLEAR_OUTPUTS = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               port_enable,
  output logic [OUTPUTS-1:0] reset_n
);

  logic [LENGTH-1:0] chain;
  logic              spine;

  // These flops assert with rst_n and release on clk, and stay off the scan
  // chains. The chain is longer than two so that every reset lasts longer
  // than the deepest spine pipe, which then empties without a reset of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[LENGTH-2:0], 1'b1};
    end
  end

  assign port_enable = chain[1];

  // register twice so every unit and slice leaves reset in the same cycle
  // With CLEAR_OUTPUTS both stages also assert with rst_n, which keeps them
  // off the scan chains like the chain above.
  if (CLEAR_OUTPUTS) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spine <= 1'b0;
        reset_n <= '0;
      end else begin
        spine <= chain[LENGTH-1];
        reset_n <= {OUTPUTS{spine}};
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      spine <= chain[LENGTH-1];
      reset_n <= {OUTPUTS{spine}};
    end
  end

endmodule
