// Heap bank write holding register
module fsr_heap_hold #(
  parameter int LEVEL = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_reset_n,
  input  logic             write_valid,
  input  logic [LEVEL-1:0] write_position,
  input  logic [45:0]      write_node,
  input  logic             bank_read,
  input  logic [LEVEL-2:0] parent_position,
  input  logic [45:0]      bank_left,
  input  logic [45:0]      bank_right,
  output logic [45:0]      child_left,
  output logic [45:0]      child_right,
  output logic             hold_valid,
  output logic             hold_write,
  output logic [LEVEL-1:0] hold_position,
  output logic [45:0]      hold_node
);

  logic forward;

  // Write only in a cycle without a bank read. Operations are at least two
  // cycles apart, so a write waits at most one extra cycle and the next write
  // never finds the register still full.
  assign hold_write = hold_valid && !bank_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_valid || (hold_valid && bank_read);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      hold_position <= write_position;
      hold_node <= write_node;
    end
  end

  // forward the pending write into the children
  assign forward = hold_valid && hold_position[LEVEL-1:1] == parent_position;
  assign child_left = forward && !hold_position[0] ? hold_node : bank_left;
  assign child_right = forward && hold_position[0] ? hold_node : bank_right;

  held_write_overrun: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    !(write_valid && hold_valid && bank_read)
  );

endmodule
