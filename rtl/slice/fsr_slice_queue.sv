// Slice input queue
module fsr_slice_queue
  import fsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_reset_n,
  input  logic                  scan_en,
  input  logic                  lane0_valid,
  input  logic [LANE_WIDTH-1:0] lane0_data,
  input  logic                  lane1_valid,
  input  logic [LANE_WIDTH-1:0] lane1_data,
  input  logic                  read_enable,
  output logic                  head_valid,
  output logic [LANE_WIDTH-1:0] head_data,
  output logic                  head_lane,
  output logic                  lane0_credit,
  output logic                  lane1_credit
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH-1:0] lane0_slot;
  logic [POINTER_WIDTH-1:0] lane1_slot;
  logic [1:0]               write_count;
  logic [LANE_WIDTH:0]      entries [QUEUE_DEPTH];

  // place lane 0 ahead of lane 1
  assign lane0_slot = write_pointer;
  assign lane1_slot = write_pointer + POINTER_WIDTH'(lane0_valid);
  assign write_count = 2'(lane0_valid) + 2'(lane1_valid);

  // store entries as {lane, word}, each behind its own clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                write0;
    logic                write1;
    logic                entry_clk;
    logic [LANE_WIDTH:0] stored;

    assign write0 = lane0_valid && lane0_slot == POINTER_WIDTH'(i);
    assign write1 = lane1_valid && lane1_slot == POINTER_WIDTH'(i);

    fsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0 | write1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write0) begin
        stored <= {1'b0, lane0_data};
      end else begin
        stored <= {1'b1, lane1_data};
      end
    end

    assign entries[i] = stored;
  end

  // read the head
  assign head_valid = count != '0;
  assign head_data = entries[read_pointer][LANE_WIDTH-1:0];
  assign head_lane = entries[read_pointer][LANE_WIDTH];

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(write_count);
      read_pointer <= read_pointer + POINTER_WIDTH'(read_enable);
      count <= count + (POINTER_WIDTH + 1)'(write_count) - (POINTER_WIDTH + 1)'(read_enable);
    end
  end

  // return a credit to the lane that wrote the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_credit <= 1'b0;
      lane1_credit <= 1'b0;
    end else begin
      lane0_credit <= read_enable && !head_lane;
      lane1_credit <= read_enable && head_lane;
    end
  end

  // check the top's credits
  queue_never_overflows: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    count + (POINTER_WIDTH + 1)'(write_count) - (POINTER_WIDTH + 1)'(read_enable)
      <= (POINTER_WIDTH + 1)'(QUEUE_DEPTH)
  );

  queue_read_when_valid: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    read_enable |-> head_valid
  );

endmodule
