// Pair buffer and lane issue
module fsr_steer #(
  parameter int POINTER_WIDTH = 4,
  parameter int HOLD_LEVEL = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_reset_n,
  input  logic        scan_en,

  // pairs from both ends, entry {op, fingerprint, bytes, weight}
  input  logic        in_valid0,
  input  logic [90:0] in_entry0,
  input  logic        in_valid1,
  input  logic [90:0] in_entry1,

  // lanes to the columns
  output logic [7:0]  lane0_valid,
  output logic [89:0] lane0_data,
  output logic [7:0]  lane1_valid,
  output logic [89:0] lane1_data,
  input  logic [7:0]  lane0_credit,
  input  logic [7:0]  lane1_credit,

  // configuration unit
  input  logic        run,
  input  logic        end_pending,
  input  logic        reply_ready,
  input  logic        hold_request,
  output logic [POINTER_WIDTH+1:0] waiting,
  output logic        entry_done,
  output logic [1:0]  packets_issued,
  output logic        config_fire,
  output logic [2:0]  config_op,
  output logic [63:0] config_payload,
  output logic        status_fire,
  output logic [2:0]  status_slice,
  output logic        marker_fire,

  output logic        hold
);

  import fsr_pkg::*;

  localparam int DEPTH = 1 << POINTER_WIDTH;
  localparam int CREDIT_WIDTH = 5;
  localparam logic [2:0] OP_PACKET = 3'd0;
  localparam logic [2:0] OP_READ = 3'd5;

  // classify as {packet, status read, register read, target slice}
  function automatic logic [5:0] classify(input logic [90:0] entry);
    logic [2:0] op;
    logic [7:0] address;
    logic       status;
    op = entry[90:88];
    address = entry[31:24];
    status = (op == OP_READ) && (address[7:4] == 4'h1);
    return {op == OP_PACKET, status, (op == OP_READ) && !status,
            (op == OP_PACKET) ? entry[87:85] : address[2:0]};
  endfunction

  // buffer pairs behind a decoded head
  logic [181:0] entries [DEPTH];
  logic [11:0]  entry_class [DEPTH];
  logic [1:0]   arrival_valid [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;

  // The read pointer is one-hot, with one copy for each lane half, and the
  // count's zero test is registered the same way, so the wide read mux of
  // each half starts from flops of its own.
  logic [1:0][DEPTH-1:0] read_select;
  logic [1:0]            buffered;

  logic        head_valid;
  logic        pending0;
  logic        pending1;
  logic [90:0] head0;
  logic [90:0] head1;
  logic        packet0;
  logic        packet1;
  logic        status0;
  logic        status1;
  logic        reply0;
  logic        reply1;
  logic [2:0]  target0;
  logic [2:0]  target1;

  // keep credits and their flags
  logic [7:0][CREDIT_WIDTH-1:0] credit0;
  logic [7:0][CREDIT_WIDTH-1:0] credit1;
  logic [7:0] has_credit0;
  logic [7:0] has_credit1;
  logic       all_credits;

  assign all_credits = (&has_credit0) & (&has_credit1);

  // decide what issues this cycle
  logic both_packets;
  logic ok0;
  logic ok1;
  logic can0;
  logic can1;
  logic fire0;
  logic fire1;

  assign both_packets = pending0 & pending1 & packet0 & packet1;
  assign ok0 = has_credit0[target0];
  assign ok1 = has_credit1[target1];
  assign can0 = (packet0 | status0) ? ok0 : (!reply0 | reply_ready);
  assign can1 = (packet1 | status1) ? ok1 : (!reply1 | reply_ready);

  always_comb begin
    fire0 = 1'b0;
    fire1 = 1'b0;
    marker_fire = 1'b0;
    if (end_pending) begin
      marker_fire = run & all_credits;
    end else if (run && head_valid) begin
      if (both_packets) begin
        fire0 = ok0 & ok1;
        fire1 = ok0 & ok1;
      end else if (pending0) begin
        fire0 = can0;
      end else begin
        fire1 = can1;
      end
    end
  end

  // tell the configuration unit
  assign packets_issued = {1'b0, fire0 & packet0} + {1'b0, fire1 & packet1};
  assign config_fire = (fire0 & !packet0) | (fire1 & !packet1);
  assign config_op = pending0 ? head0[90:88] : head1[90:88];
  assign config_payload = pending0 ? head0[87:24] : head1[87:24];
  assign status_fire = (fire0 & status0) | (fire1 & status1);
  assign status_slice = pending0 ? target0 : target1;

  // advance the buffer
  // Every arrival is written at the write pointer, and a pair that goes
  // straight to the head frees its slot at once. The array and the head's
  // data select then do not wait for the issue decision, which only reaches
  // the head's clock gates and the pointers.
  logic         arrival;
  logic         head_free;
  logic         from_array;
  logic         bypass;
  logic         to_array;
  logic         head_load;
  logic [181:0] array_head;
  logic [11:0]  array_class;
  logic [1:0]   array_valid;
  logic [5:0]   arrival_class0;
  logic [5:0]   arrival_class1;
  logic [181:0] next_head;
  logic [1:0]   next_valid;
  logic [5:0]   next_class0;
  logic [5:0]   next_class1;

  assign arrival = in_valid0 | in_valid1;
  assign head_free = !head_valid | ((!pending0 | fire0) & (!pending1 | fire1));
  assign from_array = head_free & buffered[0];
  assign bypass = head_free & !buffered[0] & arrival;
  assign to_array = arrival & !bypass;
  assign head_load = from_array | bypass;

  // count the pairs in the buffer, the head among them, and tell when the
  // head's last half issues
  assign waiting = (POINTER_WIDTH+2)'(count) + (POINTER_WIDTH+2)'(head_valid);
  assign entry_done = head_valid & head_free;

  // Classify each arrival once, as it is written, so that the class bits
  // of the head do not wait for the read mux.
  assign arrival_class0 = classify(in_entry0);
  assign arrival_class1 = classify(in_entry1);

  // read each half through its own one-hot select
  always_comb begin
    array_head = '0;
    array_class = '0;
    array_valid = '0;
    for (int e = 0; e < DEPTH; e++) begin
      array_head[90:0] |= {91{read_select[0][e]}} & entries[e][90:0];
      array_head[181:91] |= {91{read_select[1][e]}} & entries[e][181:91];
      array_class[5:0] |= {6{read_select[0][e]}} & entry_class[e][5:0];
      array_class[11:6] |= {6{read_select[1][e]}} & entry_class[e][11:6];
      array_valid[0] |= read_select[0][e] & arrival_valid[e][0];
      array_valid[1] |= read_select[1][e] & arrival_valid[e][1];
    end
  end

  assign next_head[90:0] = buffered[0] ? array_head[90:0] : in_entry0;
  assign next_head[181:91] = buffered[1] ? array_head[181:91] : in_entry1;
  assign next_valid[0] = buffered[0] ? array_valid[0] : in_valid0;
  assign next_valid[1] = buffered[1] ? array_valid[1] : in_valid1;
  assign next_class0 = buffered[0] ? array_class[5:0] : arrival_class0;
  assign next_class1 = buffered[1] ? array_class[11:6] : arrival_class1;

  // write arrivals through one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    fsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrival & (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [181:0] entry;
    logic [11:0]  class_bits;
    logic [1:0]   valid_bits;

    always_ff @(posedge entry_clk) begin
      entry <= {in_entry1, in_entry0};
      class_bits <= {arrival_class1, arrival_class0};
      valid_bits <= {in_valid1, in_valid0};
    end

    assign entries[e] = entry;
    assign entry_class[e] = class_bits;
    assign arrival_valid[e] = valid_bits;
  end

  // load each half of the head through its own clock gate
  logic head0_clk;
  logic head1_clk;

  fsr_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head0_clk)
  );

  fsr_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head1_clk)
  );

  always_ff @(posedge head0_clk) begin
    head0 <= next_head[90:0];
    {packet0, status0, reply0, target0} <= next_class0;
  end

  always_ff @(posedge head1_clk) begin
    head1 <= next_head[181:91];
    {packet1, status1, reply1, target1} <= next_class1;
  end

  // move the pointers and the head's flags
  logic buffered_next;

  assign buffered_next = to_array | (count > (POINTER_WIDTH+1)'(1)) | ((count == (POINTER_WIDTH+1)'(1)) & !from_array);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= {2{DEPTH'(1)}};
      count <= '0;
      buffered <= 2'b00;
      head_valid <= 1'b0;
      pending0 <= 1'b0;
      pending1 <= 1'b0;
    end else begin
      if (arrival) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_load) begin
        read_select[0] <= {read_select[0][DEPTH-2:0], read_select[0][DEPTH-1]};
        read_select[1] <= {read_select[1][DEPTH-2:0], read_select[1][DEPTH-1]};
      end
      case ({to_array, from_array})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: count <= count;
      endcase
      buffered <= {2{buffered_next}};
      if (head_load) begin
        head_valid <= 1'b1;
        {pending1, pending0} <= next_valid;
      end else if (head_free) begin
        head_valid <= 1'b0;
        pending0 <= 1'b0;
        pending1 <= 1'b0;
      end else begin
        pending0 <= pending0 & !fire0;
        pending1 <= pending1 & !fire1;
      end
    end
  end

  // Hold the inputs while the buffer could not take every pair that is
  // already on its way from the pins. Fourteen can still arrive after the
  // level is seen, and the buffer holds seventeen.
  logic                     head_kept;
  logic [POINTER_WIDTH+1:0] occupancy_next;

  assign head_kept = head_load | !head_free;
  assign occupancy_next = (POINTER_WIDTH+2)'(count) + (POINTER_WIDTH+2)'(to_array)
                        - (POINTER_WIDTH+2)'(from_array) + (POINTER_WIDTH+2)'(head_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= hold_request | (occupancy_next >= (POINTER_WIDTH+2)'(HOLD_LEVEL));
    end
  end

  // Count credits per slice and lane. The flags are set from the old count
  // so that the issue decision does not wait for the adder.
  logic       lane0_use;
  logic       lane1_use;
  logic [7:0] take0;
  logic [7:0] take1;

  assign lane0_use = fire0 & (packet0 | status0);
  assign lane1_use = fire1 & (packet1 | status1);

  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] next0;
    logic [CREDIT_WIDTH-1:0] next1;

    assign take0[s] = marker_fire | (lane0_use & (target0 == 3'(s)));
    assign take1[s] = marker_fire | (lane1_use & (target1 == 3'(s)));
    assign next0 = credit0[s] - CREDIT_WIDTH'(take0[s]) + CREDIT_WIDTH'(lane0_credit[s]);
    assign next1 = credit1[s] - CREDIT_WIDTH'(take1[s]) + CREDIT_WIDTH'(lane1_credit[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit0[s] <= CREDIT_WIDTH'(LANE_CREDITS);
        credit1[s] <= CREDIT_WIDTH'(LANE_CREDITS);
        has_credit0[s] <= 1'b1;
        has_credit1[s] <= 1'b1;
      end else begin
        credit0[s] <= next0;
        credit1[s] <= next1;
        has_credit0[s] <= lane0_credit[s] | ((credit0[s] > 5'd1) | (credit0[s] == 5'd1 && !take0[s]));
        has_credit1[s] <= lane1_credit[s] | ((credit1[s] > 5'd1) | (credit1[s] == 5'd1 && !take1[s]));
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) credit0[s] <= CREDIT_WIDTH'(LANE_CREDITS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) credit1[s] <= CREDIT_WIDTH'(LANE_CREDITS));
  end

  // load the lane registers
  logic lane0_load;
  logic lane1_load;
  logic lane0_clk;
  logic lane1_clk;

  assign lane0_load = marker_fire | lane0_use;
  assign lane1_load = marker_fire | lane1_use;

  fsr_clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      (lane0_load),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  fsr_clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      (lane1_load),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  always_ff @(posedge lane0_clk) begin
    if (marker_fire) begin
      lane0_data <= {KIND_MARKER, 88'b0};
    end else if (status0) begin
      lane0_data <= {KIND_STATUS, 63'b0, head0[27], 24'b0};
    end else begin
      lane0_data <= {KIND_UPDATE, head0[87:0]};
    end
  end

  always_ff @(posedge lane1_clk) begin
    if (marker_fire) begin
      lane1_data <= {KIND_MARKER, 88'b0};
    end else if (status1) begin
      lane1_data <= {KIND_STATUS, 63'b0, head1[27], 24'b0};
    end else begin
      lane1_data <= {KIND_UPDATE, head1[87:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid <= '0;
      lane1_valid <= '0;
    end else begin
      lane0_valid <= take0;
      lane1_valid <= take1;
    end
  end

  // check the buffer never overflows and the copies agree
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) buffered == {2{count != '0}});
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) read_select[0] == read_select[1]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1) !(arrival && (count == (POINTER_WIDTH+1)'(DEPTH))));

endmodule
