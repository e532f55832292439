// Level-7 holding register against its mutant
module hold_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [6:0]  write_position,
  input  logic [45:0] write_node,
  input  logic        bank_read,
  input  logic [5:0]  parent_position,
  input  logic [45:0] bank_left,
  input  logic [45:0] bank_right
);

  logic [45:0] reference_left;
  logic [45:0] reference_right;
  logic        reference_valid;
  logic        reference_write;
  logic [6:0]  reference_position;
  logic [45:0] reference_node;

  logic [45:0] mutant_left;
  logic [45:0] mutant_right;
  logic        mutant_valid;
  logic        mutant_write;
  logic [6:0]  mutant_position;
  logic [45:0] mutant_node;

  // The job file elaborates both copies with LEVEL 7.
  fsr_heap_hold u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (rst_n),
    .write_valid     (write_valid),
    .write_position  (write_position),
    .write_node      (write_node),
    .bank_read       (bank_read),
    .parent_position (parent_position),
    .bank_left       (bank_left),
    .bank_right      (bank_right),
    .child_left      (reference_left),
    .child_right     (reference_right),
    .hold_valid      (reference_valid),
    .hold_write      (reference_write),
    .hold_position   (reference_position),
    .hold_node       (reference_node)
  );

  fsr_heap_hold_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (rst_n),
    .write_valid     (write_valid),
    .write_position  (write_position),
    .write_node      (write_node),
    .bank_read       (bank_read),
    .parent_position (parent_position),
    .bank_left       (bank_left),
    .bank_right      (bank_right),
    .child_left      (mutant_left),
    .child_right     (mutant_right),
    .hold_valid      (mutant_valid),
    .hold_write      (mutant_write),
    .hold_position   (mutant_position),
    .hold_node       (mutant_node)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Take what heap_hold proves of the heap: no bank read while a write is held.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef WAIT_ALLOWED
    if (started) begin
      assume (!(reference_valid && bank_read));
    end
`endif
  end

  // The heap reads the position's last bit only through hold_valid and
  // hold_write, and bits 6 to 1 and the node are the same registers in both.
  always_comb begin
    if (started) begin
      assert (reference_valid == mutant_valid);
      assert (reference_write == mutant_write);
      assert (reference_left == mutant_left);
      assert (reference_right == mutant_right);
      assert (!reference_valid || reference_position == mutant_position);
    end
  end

endmodule
