// Report merge and stream output
module fsr_report #(
  parameter int BUFFER_POINTER = 3,
  parameter int REPLY_POINTER = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_reset_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // messages from the centre
  input  logic         message_valid,
  input  logic [1:0]   message_kind,
  input  logic [7:0]   message_address,
  input  logic [63:0]  message_data,
  output logic         trailer_done,
  output logic         reply_return,

  // grant slots to the columns and the chain back
  output logic         grant_slot,
  output logic [2:0]   grant_slice,
  input  logic         chain_valid,
  input  logic         chain_slot,
  input  logic         chain_last,
  input  logic [159:0] chain_data,

  // report stream
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [255:0] rpt_tdata,
  output logic         rpt_tlast
);

  localparam logic [1:0] MESSAGE_REPLY = 2'd1;
  localparam logic [1:0] MESSAGE_STATUS = 2'd2;
  localparam logic [1:0] MESSAGE_DRAIN = 2'd3;
  localparam logic [3:0] BEAT_FLOW = 4'h1;
  localparam logic [3:0] BEAT_REPLY = 4'h4;
  localparam logic [3:0] BEAT_TRAILER = 4'h5;
  localparam int BUFFER_DEPTH = 1 << BUFFER_POINTER;
  localparam int REPLY_DEPTH = 1 << REPLY_POINTER;

  // Register the reset next to this unit's own flops. The reset lasts at
  // least eight cycles, so one more stage loses nothing.
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // decode messages
  logic status_message;
  logic drain_message;
  logic reply_message;

  assign status_message = message_valid & (message_kind == MESSAGE_STATUS);
  assign drain_message = message_valid & (message_kind == MESSAGE_DRAIN);
  assign reply_message = message_valid & (message_kind == MESSAGE_REPLY);

  // track drains and replies
  logic [5:0]  pending [8];
  logic [7:0]  has_pending;
  logic        draining;
  logic [2:0]  drain_slice;
  logic        drains_done;
  logic        trailer_loaded;
  logic [63:0] interval_number;
  logic [31:0] record_count;

  for (genvar s = 0; s < 8; s++) begin : g_has_pending
    assign has_pending[s] = (pending[s] != 6'd0);
  end

  // pick the slice to grant
  logic       target_valid;
  logic [2:0] target;
  logic [2:0] lowest_pending;

  always_comb begin
    lowest_pending = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (has_pending[s]) begin
        lowest_pending = 3'(s);
      end
    end
  end

  always_comb begin
    if (draining && !drains_done) begin
      target_valid = 1'b1;
      target = drain_slice;
    end else begin
      target_valid = |has_pending;
      target = lowest_pending;
    end
  end

  // Issue slots only for space that no slot in flight has claimed. The
  // grant moves to another slice only when every slot has come back.
  logic       grant_active;
  logic [2:0] current_slice;
  logic [3:0] outstanding;
  logic [3:0] buffer_count;
  logic       slot;
  logic       switch_grant;

  assign switch_grant = (outstanding == 4'd0) & (!grant_active | !target_valid | (current_slice != target));
  assign slot = grant_active & target_valid & (current_slice == target)
              & ((5'(buffer_count) + 5'(outstanding)) < 5'(BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      grant_active <= 1'b0;
      current_slice <= 3'd0;
      outstanding <= 4'd0;
      grant_slot <= 1'b0;
      grant_slice <= 3'd0;
    end else begin
      if (switch_grant) begin
        grant_active <= target_valid;
        current_slice <= target;
      end
      outstanding <= outstanding + (slot ? 4'd1 : 4'd0) - (chain_slot ? 4'd1 : 4'd0);
      grant_slot <= slot;
      grant_slice <= current_slice;
    end
  end

  // account for arriving beats
  logic reply_beat;
  logic slice_done;

  assign reply_beat = chain_valid & chain_last & has_pending[current_slice];
  assign slice_done = chain_valid & chain_last & !has_pending[current_slice]
                    & draining & (current_slice == drain_slice);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!local_reset_n) begin
        pending[s] <= 6'd0;
      end else begin
        pending[s] <= pending[s]
                    + ((status_message && (message_address[2:0] == 3'(s))) ? 6'd1 : 6'd0)
                    - ((reply_beat && (current_slice == 3'(s))) ? 6'd1 : 6'd0);
      end
    end
  end

  // control the output stream
  logic        output_load;
  logic        trailer_taken;
  logic        buffer_pop;
  logic        reply_pop;
  logic        trailer_ready;
  logic [2:0]  reply_count;
  logic        tvalid_q;

  assign rpt_tvalid = tvalid_q;
  assign output_load = !rpt_tvalid | rpt_tready;
  assign trailer_taken = rpt_tvalid & rpt_tready & rpt_tlast;
  assign trailer_ready = draining & drains_done & !trailer_loaded & (buffer_count == 4'd0)
                       & (reply_count == 3'd0) & (outstanding == 4'd0);
  assign buffer_pop = output_load & (buffer_count != 4'd0);
  assign reply_pop = output_load & (buffer_count == 4'd0) & (reply_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      draining <= 1'b0;
      drain_slice <= 3'd0;
      drains_done <= 1'b0;
      trailer_loaded <= 1'b0;
      trailer_done <= 1'b0;
      reply_return <= 1'b0;
    end else begin
      trailer_done <= trailer_taken;
      reply_return <= reply_pop;
      if (drain_message) begin
        draining <= 1'b1;
        drain_slice <= 3'd0;
        drains_done <= 1'b0;
      end else if (slice_done) begin
        if (drain_slice == 3'd7) begin
          drains_done <= 1'b1;
        end else begin
          drain_slice <= drain_slice + 3'd1;
        end
      end
      if (output_load && !buffer_pop && !reply_pop && trailer_ready) begin
        trailer_loaded <= 1'b1;
      end
      if (trailer_taken) begin
        draining <= 1'b0;
        trailer_loaded <= 1'b0;
      end
    end
  end

  // keep the trailer's fields behind clock gates
  logic record_counted;
  logic interval_clk;
  logic record_clk;

  assign record_counted = chain_valid & draining & (chain_data[159:156] == BEAT_FLOW);

  fsr_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (drain_message),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  fsr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (drain_message | record_counted),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge interval_clk) begin
    interval_number <= message_data;
  end

  always_ff @(posedge record_clk) begin
    record_count <= drain_message ? 32'd0 : record_count + 32'd1;
  end

  // buffer records as {slice, record}
  logic [162:0] buffer [BUFFER_DEPTH];
  logic [BUFFER_POINTER-1:0] buffer_write;
  logic [BUFFER_POINTER-1:0] buffer_read;

  // write each entry through its own clock gate
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic entry_clk;

    fsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (chain_valid & (buffer_write == BUFFER_POINTER'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [162:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {current_slice, chain_data};
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= 4'd0;
    end else begin
      if (chain_valid) begin
        buffer_write <= buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + (chain_valid ? 4'd1 : 4'd0) - (buffer_pop ? 4'd1 : 4'd0);
    end
  end

  // queue register replies as {address, data}
  logic [71:0] replies [REPLY_DEPTH];
  logic [REPLY_POINTER-1:0] reply_write;
  logic [REPLY_POINTER-1:0] reply_read;

  // write each reply slot through its own clock gate
  for (genvar e = 0; e < REPLY_DEPTH; e++) begin : g_reply
    logic slot_clk;
    logic [71:0] slot;

    fsr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (reply_message & (reply_write == REPLY_POINTER'(e))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= {message_address, message_data};
    end

    assign replies[e] = slot;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      reply_write <= '0;
      reply_read <= '0;
      reply_count <= 3'd0;
    end else begin
      if (reply_message) begin
        reply_write <= reply_write + 1'b1;
      end
      if (reply_pop) begin
        reply_read <= reply_read + 1'b1;
      end
      reply_count <= reply_count + (reply_message ? 3'd1 : 3'd0) - (reply_pop ? 3'd1 : 3'd0);
    end
  end

  // load the output register
  logic [162:0] buffer_head;
  logic [2:0]   head_slice;
  logic [159:0] head_record;
  logic [3:0]   head_type;
  logic [71:0]  reply_head;
  logic [3:0]   beat_type;
  logic [2:0]   beat_slice;
  logic [159:0] beat_low;

  assign buffer_head = buffer[buffer_read];
  assign head_slice = buffer_head[162:160];
  assign head_record = buffer_head[159:0];
  assign head_type = head_record[159:156];
  assign reply_head = replies[reply_read];

  // gate the beat register's clock with the load
  // rpt_tready then reaches one clock-gate enable instead of 170 flop
  // enables, which keeps the 400 ps input budget.
  logic beat_clk;

  fsr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (buffer_count != 4'd0) begin
      beat_type <= head_type;
      beat_slice <= head_slice;
      if (head_type == BEAT_FLOW) begin
        beat_low <= {head_record[159:64], head_slice, head_record[60:0]};
      end else begin
        beat_low <= head_record;
      end
    end else if (reply_count != 3'd0) begin
      beat_type <= BEAT_REPLY;
      beat_slice <= 3'd0;
      beat_low <= {88'b0, reply_head};
    end else begin
      beat_type <= BEAT_TRAILER;
      beat_slice <= 3'd0;
      beat_low <= {64'b0, record_count, interval_number};
    end
  end

  // clear tvalid as rst_n asserts, like desc*_ready at the ingress
  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable) begin
      tvalid_q <= 1'b0;
    end else if (!local_reset_n) begin
      tvalid_q <= 1'b0;
    end else if (output_load) begin
      tvalid_q <= buffer_pop | reply_pop | trailer_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      rpt_tlast <= 1'b0;
    end else if (output_load) begin
      rpt_tlast <= !buffer_pop & !reply_pop & trailer_ready;
    end
  end

  assign rpt_tdata = {beat_type, 1'b0, beat_slice, 88'b0, beat_low};

  // check that every last beat closes a reply or a drain
  assert property (@(posedge clk) disable iff (local_reset_n !== 1'b1 || pin_reset_n !== 1'b1)
    !(chain_valid && chain_last) || has_pending[current_slice] || (draining && (current_slice == drain_slice)));
  assert property (@(posedge clk) disable iff (local_reset_n !== 1'b1 || pin_reset_n !== 1'b1) !(chain_valid && (buffer_count == 4'(BUFFER_DEPTH))));

endmodule
