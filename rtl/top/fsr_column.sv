// Column repeaters and report merge
module fsr_column #(
  parameter int COLUMN = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pin_reset_n,

  // lanes from the centre, bit 0 for the bottom slice and bit 1 for the top one
  input  logic [1:0]        lane0_valid_in,
  input  logic [89:0]       lane0_data_in,
  input  logic [1:0]        lane1_valid_in,
  input  logic [89:0]       lane1_data_in,
  output logic [1:0]        lane0_credit_out,
  output logic [1:0]        lane1_credit_out,

  // report grant along the spine, from the left end
  input  logic              grant_slot_in,
  input  logic [2:0]        grant_slice_in,
  output logic              grant_slot_out,
  output logic [2:0]        grant_slice_out,

  // report chain toward the left end
  input  logic              chain_valid_in,
  input  logic              chain_slot_in,
  input  logic              chain_last_in,
  input  logic [159:0]      chain_data_in,
  output logic              chain_valid_out,
  output logic              chain_slot_out,
  output logic              chain_last_out,
  output logic [159:0]      chain_data_out,

  // the column's two slices
  output logic [1:0]        slice_lane0_valid,
  output logic [89:0]       slice_lane0_data,
  output logic [1:0]        slice_lane1_valid,
  output logic [89:0]       slice_lane1_data,
  input  logic [1:0]        slice_lane0_credit,
  input  logic [1:0]        slice_lane1_credit,
  input  logic [1:0]        slice_out_valid,
  output logic [1:0]        slice_out_ready,
  input  logic [1:0][159:0] slice_out_data,
  input  logic [1:0]        slice_out_last
);

  // repeat the lanes and credits
  always_ff @(posedge clk) begin
    slice_lane0_data <= lane0_data_in;
    slice_lane1_data <= lane1_data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_lane0_valid <= 2'b0;
      slice_lane1_valid <= 2'b0;
      lane0_credit_out <= 2'b0;
      lane1_credit_out <= 2'b0;
    end else begin
      slice_lane0_valid <= lane0_valid_in;
      slice_lane1_valid <= lane1_valid_in;
      lane0_credit_out <= slice_lane0_credit;
      lane1_credit_out <= slice_lane1_credit;
    end
  end

  // Drive out_ready from the grant. A slice moves its output register in
  // the cycle after it sees out_ready, so its beat is taken with a delayed copy.
  logic [1:0] ready_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_slot_out <= 1'b0;
      grant_slice_out <= 3'd0;
      slice_out_ready <= 2'b0;
      ready_delayed <= 2'b0;
    end else begin
      grant_slot_out <= grant_slot_in;
      grant_slice_out <= grant_slice_in;
      slice_out_ready[0] <= grant_slot_out & (grant_slice_out == 3'(COLUMN));
      slice_out_ready[1] <= grant_slot_out & (grant_slice_out == 3'(COLUMN + 4));
      ready_delayed <= slice_out_ready;
    end
  end

  // merge the two slices with the chain from the next column
  logic [1:0] take;

  assign take = ready_delayed & slice_out_valid;

  always_ff @(posedge clk) begin
    chain_data_out <= ({160{take[0]}} & slice_out_data[0])
                    | ({160{take[1]}} & slice_out_data[1])
                    | ({160{chain_valid_in}} & chain_data_in);
    chain_last_out <= (take[0] & slice_out_last[0])
                    | (take[1] & slice_out_last[1])
                    | (chain_valid_in & chain_last_in);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid_out <= 1'b0;
      chain_slot_out <= 1'b0;
    end else begin
      chain_valid_out <= (|take) | chain_valid_in;
      chain_slot_out <= (|ready_delayed) | chain_slot_in;
    end
  end

  // check that one slice sends at a time
  // The column's reset is a registered copy that comes up at random before
  // the reset pin's low level reaches it, so the checks also wait for the pin.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) !(take[0] && take[1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) !((|ready_delayed) && chain_slot_in));

endmodule
