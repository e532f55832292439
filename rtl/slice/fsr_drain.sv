// Drain walk, record output and clear
module fsr_drain
  import fsr_pkg::*;
#(
  parameter int NODE_COUNT = 511
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_reset_n,
  input  logic                   scan_en,
  input  logic                   drain_request,
  output logic                   busy,
  input  logic                   clear_request,
  input  logic                   status_request,
  input  logic                   status_select,
  output logic                   status_done,
  output logic                   heap_read_valid,
  output logic [8:0]             heap_read_index,
  input  logic                   heap_read_data_valid,
  input  logic [NODE_WIDTH-1:0]  heap_read_data,
  output logic                   heap_clear_start,
  input  logic                   heap_clear_busy,
  output logic                   table_read_valid,
  output logic [SLOT_WIDTH-1:0]  table_read_slot,
  input  logic [WORD_WIDTH-1:0]  table_read_word,
  output logic                   table_clear,
  input  logic [155:0]           status0,
  input  logic [155:0]           status1,
  input  logic                   out_ready,
  output logic                   out_valid,
  output logic [RECORD_WIDTH-1:0] out_data,
  output logic                   out_last
);

  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 158;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    STATUS0,
    STATUS1,
    CLEAR_START,
    CLEAR_WAIT
  } state_t;

  state_t                 state;
  logic [9:0]             node_index;
  logic [2:0]             in_flight;
  logic [2:0]             count;
  logic                   space;
  logic                   walk_issue;
  logic                   walk_finished;
  logic [1:0]             clear_wait;
  logic                   push;
  logic                   push_last;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic                   pop;

  // node read, node check and table read stages
  logic                  node_valid;
  logic                  node_empty;
  logic [27:0]           node_rank;
  logic [SLOT_WIDTH-1:0] node_slot;
  logic                  word_valid;
  logic [27:0]           word_rank;
  logic [8:0]            word_set;

  // Count records in flight against the free entries, so that a table word
  // always finds room when it arrives.
  assign space = 4'(count) + 4'(in_flight) < 4'(DEPTH);
  assign walk_issue = state == WALK && node_index < 10'(NODE_COUNT) && space;
  assign walk_finished = state == WALK && node_index == 10'(NODE_COUNT) && in_flight == '0;

  assign heap_read_valid = walk_issue;
  assign heap_read_index = node_index[8:0];

  // run the states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_START;
      node_index <= '0;
      clear_wait <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (clear_request) begin
            state <= CLEAR_START;
          end else if (drain_request) begin
            state <= WALK;
            node_index <= '0;
          end
        end
        WALK: begin
          if (walk_issue) begin
            node_index <= node_index + 1'b1;
          end
          if (walk_finished) begin
            state <= STATUS0;
          end
        end
        STATUS0: begin
          if (space) begin
            state <= STATUS1;
          end
        end
        STATUS1: begin
          if (space) begin
            state <= CLEAR_START;
          end
        end
        // The heap raises clear_busy a cycle after clear_start, so two
        // cycles pass before clear_busy is trusted.
        CLEAR_START: begin
          state <= CLEAR_WAIT;
          clear_wait <= 2'd2;
        end
        CLEAR_WAIT: begin
          if (clear_wait != '0) begin
            clear_wait <= clear_wait - 1'b1;
          end else if (!heap_clear_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign table_clear = state == CLEAR_START;
  assign heap_clear_start = state == CLEAR_START;
  assign status_done = state == IDLE && !clear_request && !drain_request && status_request
                       && space;

  // check the node and read its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      node_valid <= heap_read_data_valid;
      word_valid <= node_valid && !node_empty;
    end
  end

  logic node_clk;
  logic word_clk;

  fsr_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (heap_read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_rank <= heap_read_data[NODE_WIDTH-1:SLOT_WIDTH+8];
    node_slot <= heap_read_data[SLOT_WIDTH-1:0];
    node_empty <= heap_read_data[NODE_WIDTH-1:SLOT_WIDTH] == RANK_EMPTY;
  end

  fsr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (node_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_rank <= node_rank;
    word_set <= node_slot[8:0];
  end

  assign table_read_valid = node_valid && !node_empty;
  assign table_read_slot = node_slot;

  // track the nodes between issue and record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(walk_issue) - 3'(node_valid && node_empty) - 3'(word_valid);
    end
  end

  // choose the record to push
  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_entry = '0;
    if (word_valid) begin
      push = 1'b1;
      push_entry = {2'd1, word_rank, table_read_word[115:76], table_read_word[75:52],
                    3'd0, table_read_word[51:0], word_set};
    end else if (state == STATUS0 && space) begin
      push = 1'b1;
      push_entry = {2'd2, status0};
    end else if (state == STATUS1 && space) begin
      push = 1'b1;
      push_last = 1'b1;
      push_entry = {2'd3, status1};
    end else if (status_done) begin
      push = 1'b1;
      push_last = 1'b1;
      push_entry = status_select ? {2'd3, status1} : {2'd2, status0};
    end
  end

  // queue records in a shift register whose head is the output register
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_load;

  assign pop = out_valid && out_ready;

  // Each entry takes its successor or the new record, chosen from registered
  // state alone, so out_ready reaches only the load enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] entry_next;
    logic [ENTRY_WIDTH-1:0] stored;
    logic                   last_next;

    assign entry_load[i] = pop ? 3'(i) < count : push && 3'(i) == count;

    if (i < DEPTH - 1) begin : g_shift
      assign entry_next = 3'(i + 1) < count ? entries[i + 1] : push_entry;
      assign last_next = 3'(i + 1) < count ? entry_last[i + 1] : push_last;
    end else begin : g_tail
      assign entry_next = push_entry;
      assign last_next = push_last;
    end

    // Leave the head ungated: it drives out_data, and the later clock of a
    // gated register would come out of the output budget.
    if (i == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (entry_load[i]) begin
          stored <= entry_next;
        end
      end
    end else begin : g_gated
      logic entry_clk;

      fsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= entry_next;
      end
    end

    assign entries[i] = stored;

    // keep the last flag under reset, as it is a control output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_last[i] <= 1'b0;
      end else if (entry_load[i]) begin
        entry_last[i] <= last_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      out_valid <= count + 3'(push) - 3'(pop) != '0;
    end
  end

  assign out_data = {2'b00, entries[0]};
  assign out_last = entry_last[0];

  // check the record queue
  records_fit: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    count + 3'(push) - 3'(pop) <= 3'(DEPTH)
  );

endmodule
