// Configuration registers and interval control
module fsr_config #(
  parameter int REPLY_SLOTS = 4,
  parameter int RESET_WAIT = 241,
  parameter int RELEASE_WAIT = 248
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // issue events from the steer unit
  input  logic [1:0]  packets_issued,
  input  logic        config_fire,
  input  logic [2:0]  config_op,
  input  logic [63:0] config_payload,
  input  logic        status_fire,
  input  logic [2:0]  status_slice,
  input  logic        marker_fire,
  input  logic [5:0]  waiting,
  input  logic        entry_done,

  // issue control
  output logic        run,
  output logic        end_pending,
  output logic        reply_ready,
  output logic        hold_request,

  // messages to the report unit
  output logic        message_valid,
  output logic [1:0]  message_kind,
  output logic [7:0]  message_address,
  output logic [63:0] message_data,
  input  logic        trailer_done,
  input  logic        reply_return,

  // revision field of the ID register
  input  logic [3:0]  revision
);

  localparam logic [2:0] OP_SEED = 3'd1;
  localparam logic [2:0] OP_WEIGHTS = 3'd2;
  localparam logic [2:0] OP_INTERVAL = 3'd3;
  localparam logic [2:0] OP_END = 3'd4;
  localparam logic [2:0] OP_READ = 3'd5;
  localparam logic [1:0] MESSAGE_REPLY = 2'd1;
  localparam logic [1:0] MESSAGE_STATUS = 2'd2;
  localparam logic [1:0] MESSAGE_DRAIN = 2'd3;
  // The revision field, bits 19 to 16, comes from the revision input
  localparam logic [63:0] ID_VALUE = 64'h5446_5352_0000_0009;
  localparam logic [63:0] WEIGHTS_RESET = 64'h0101_0101_0101_0101;

  // Register the reset next to this unit's own flops. RESET_WAIT is one
  // cycle shorter for this stage, so ready still rises after the 255th edge
  // that follows the rise of rst_n.
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_ENDING,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic [8:0]  wait_count;
  logic [31:0] timer_left;
  logic [63:0] seed;
  logic [63:0] weights;
  logic [31:0] interval;
  logic [63:0] intervals;
  logic [63:0] accepted;
  logic [2:0]  reply_credit;

  assign run = (state != STATE_DRAIN);
  assign end_pending = (state == STATE_ENDING);
  assign reply_ready = (reply_credit != 3'd0);
  assign hold_request = (state != STATE_RUN) | (wait_count != 9'd0);

  // decode the issued entry
  logic [7:0] read_address;
  logic       register_read;
  logic       ends_interval;
  logic       timer_running;
  logic       end_waiting;
  logic [5:0] end_ahead;
  logic       timer_expired;
  logic       restart;

  assign read_address = config_payload[7:0];
  assign register_read = config_fire & (config_op == OP_READ) & (read_address[7:4] != 4'h1);
  assign ends_interval = config_fire & ((config_op == OP_SEED) | (config_op == OP_END));
  assign timer_running = (state == STATE_RUN) & (wait_count == 9'd0) & (interval != 32'd0)
                         & !end_waiting;
  assign timer_expired = timer_running & (timer_left <= 32'd1);
  assign restart = config_fire & (config_op == OP_INTERVAL);

  // The timer's end falls behind every pair that is in the pair buffer when
  // it expires, the head among them, so pairs keep their place however long
  // they wait to issue. An end or a restart issued first takes its place.
  logic [5:0] ahead_left;
  logic       timer_end;

  assign ahead_left = (end_waiting ? end_ahead : waiting) - 6'(entry_done);
  assign timer_end = (timer_expired | end_waiting) & (ahead_left == 6'd0)
                     & !restart & !ends_interval;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      end_waiting <= 1'b0;
      end_ahead <= 6'd0;
    end else if (restart || ends_interval || timer_end) begin
      end_waiting <= 1'b0;
    end else if (timer_expired || end_waiting) begin
      end_waiting <= 1'b1;
      end_ahead <= ahead_left;
    end
  end

  // select the reply data
  // The address waits one cycle in a register before the select. Nothing
  // else issues in a read's own cycle and registers change only at the end
  // of a cycle, so the reply still shows every descriptor before the read
  // and none after it.
  logic [1:0]  request_kind;
  logic [7:0]  request_address;
  logic [63:0] read_data;

  always_comb begin
    case (request_address)
      8'h00: read_data = {ID_VALUE[63:20], revision, ID_VALUE[15:0]};
      8'h01: read_data = seed;
      8'h02: read_data = weights;
      8'h03: read_data = {32'b0, interval};
      8'h04: read_data = intervals;
      8'h05: read_data = accepted;
      default: read_data = 64'b0;
    endcase
  end

  // Count issued packets one cycle late, so the 64-bit add starts from a
  // flop. A read's data is selected one cycle late too, so ACCEPTED still
  // counts every packet before the read.
  logic [1:0] packets_counted;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      packets_counted <= 2'd0;
    end else begin
      packets_counted <= packets_issued;
    end
  end

  // count accepted packets
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      accepted <= 64'b0;
    end else begin
      accepted <= accepted + 64'(packets_counted);
    end
  end

  // load the written registers through their own clock gates
  logic seed_write;
  logic weights_write;
  logic interval_write;
  logic seed_clk;
  logic weights_clk;
  logic interval_clk;
  logic intervals_clk;

  assign seed_write = config_fire & (config_op == OP_SEED);
  assign weights_write = config_fire & (config_op == OP_WEIGHTS);
  assign interval_write = config_fire & (config_op == OP_INTERVAL);

  fsr_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (!local_reset_n | seed_write),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  fsr_clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (!local_reset_n | weights_write),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  fsr_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (!local_reset_n | interval_write),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  fsr_clock_gate u_intervals_gate (
    .clk         (clk),
    .enable      (!local_reset_n | trailer_done),
    .test_enable (scan_en),
    .gated_clk   (intervals_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= local_reset_n ? config_payload : 64'b0;
  end

  always_ff @(posedge weights_clk) begin
    weights <= local_reset_n ? config_payload : WEIGHTS_RESET;
  end

  always_ff @(posedge interval_clk) begin
    interval <= local_reset_n ? config_payload[31:0] : 32'b0;
  end

  always_ff @(posedge intervals_clk) begin
    intervals <= local_reset_n ? intervals + 64'd1 : 64'b0;
  end

  // run the interval sequence
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      state <= STATE_RUN;
      wait_count <= 9'(RESET_WAIT);
      timer_left <= 32'b0;
    end else begin
      if (wait_count != 9'd0) begin
        wait_count <= wait_count - 9'd1;
      end
      if (restart) begin
        timer_left <= config_payload[31:0];
      end else if (trailer_done) begin
        timer_left <= interval;
      end else if (timer_expired) begin
        timer_left <= interval;
      end else if (timer_running && !timer_expired) begin
        timer_left <= timer_left - 32'd1;
      end
      case (state)
        STATE_RUN: begin
          if (ends_interval || timer_end) begin
            state <= STATE_ENDING;
          end
        end
        STATE_ENDING: begin
          if (marker_fire) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (trailer_done) begin
            state <= STATE_RUN;
            wait_count <= 9'(RELEASE_WAIT);
          end
        end
      endcase
    end
  end

  // send one message per cycle at most
  logic request_load;
  logic request_valid;

  assign request_load = register_read | status_fire | marker_fire;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      request_valid <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      request_valid <= request_load;
      message_valid <= request_valid;
    end
  end

  // load the request and the message only with a valid bit
  logic request_clk;
  logic message_clk;

  fsr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  fsr_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge request_clk) begin
    if (marker_fire) begin
      request_kind <= MESSAGE_DRAIN;
      request_address <= 8'h00;
    end else if (status_fire) begin
      request_kind <= MESSAGE_STATUS;
      request_address <= {5'b0, status_slice};
    end else begin
      request_kind <= MESSAGE_REPLY;
      request_address <= read_address;
    end
  end

  always_ff @(posedge message_clk) begin
    message_kind <= request_kind;
    message_address <= request_address;
    case (request_kind)
      MESSAGE_DRAIN: message_data <= intervals;
      MESSAGE_STATUS: message_data <= 64'b0;
      default: message_data <= read_data;
    endcase
  end

  // count reply slots in the report unit
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      reply_credit <= 3'(REPLY_SLOTS);
    end else begin
      reply_credit <= reply_credit - (register_read ? 3'd1 : 3'd0) + (reply_return ? 3'd1 : 3'd0);
    end
  end

endmodule
