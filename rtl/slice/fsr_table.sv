// Flow table pipeline
module fsr_table
  import fsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_reset_n,
  input  logic                   scan_en,
  input  logic                   phase,
  input  logic                   in_valid,
  input  logic [RANK_WIDTH-1:0]  in_rank,
  input  logic [60:0]            in_fingerprint,
  input  logic [15:0]            in_bytes,
  input  logic                   in_weight_zero,
  input  logic                   in_second,
  output logic                   busy,
  input  logic [NODE_WIDTH-1:0]  root,
  output logic                   insert_valid,
  output logic [NODE_WIDTH-1:0]  insert_node,
  input  logic                   clear,
  input  logic                   drain_read_valid,
  input  logic [SLOT_WIDTH-1:0]  drain_read_slot,
  output logic [WORD_WIDTH-1:0]  drain_read_word,
  output logic [155:0]           status0,
  output logic [155:0]           status1,
  input  logic                   bist_mode,
  input  logic [3:0]             table_bist_ce,
  input  logic [3:0]             table_bist_we,
  input  logic [7:0]             table_bist_addr,
  input  logic [WORD_WIDTH-1:0]  table_bist_wdata,
  output logic [4*WORD_WIDTH-1:0] table_bist_rdata
);

  localparam int SETS = 512;
  localparam int SLOTS = 2 * SETS;
  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = SLOTS / GROUP_SIZE;

  // stage 0: first packet of the operation
  logic                  st0_valid;
  logic [8:0]            st0_set;
  logic [TAG_WIDTH-1:0]  st0_tag;
  logic [15:0]           st0_bytes;
  logic [RANK_WIDTH-1:0] st0_rank;
  logic                  st0_weight_zero;

  // stage 1: lookup, with the second packet alongside
  logic                  st1_valid;
  logic [8:0]            st1_set;
  logic [TAG_WIDTH-1:0]  st1_tag;
  logic [15:0]           st1_bytes;
  logic [RANK_WIDTH-1:0] st1_rank;
  logic                  st1_weight_zero;
  logic                  second_valid;
  logic [15:0]           second_bytes;
  logic [RANK_WIDTH-1:0] second_rank;
  logic                  ahead_same_set;

  // stage 2: decision
  logic                  st2_valid;
  logic [8:0]            st2_set;
  logic [TAG_WIDTH-1:0]  st2_tag;
  logic [15:0]           st2_bytes;
  logic [RANK_WIDTH-1:0] st2_rank;
  logic                  st2_weight_zero;
  logic                  st2_second;
  logic [15:0]           st2_second_bytes;
  logic [RANK_WIDTH-1:0] st2_second_rank;
  logic                  st2_second_lower;
  logic [16:0]           st2_byte_sum;
  logic                  st2_hit;
  logic                  st2_full;
  logic                  st2_free_way;
  logic                  st2_select_way;
  logic                  st2_signature_match;
  logic [WORD_WIDTH-1:0] st2_base_word;

  // stage 3: bank write and counters
  logic                  st3_valid;
  logic                  st3_write;
  logic                  st3_update;
  logic                  st3_way;
  logic [8:0]            st3_set;
  logic [WORD_WIDTH-1:0] st3_word;
  logic                  st3_admission;
  logic [1:0]            st3_rank_refusals;
  logic [1:0]            st3_updates;
  logic                  st3_weight_zero;
  logic                  st3_space_flow;
  logic [1:0]            st3_space_packets;
  logic [16:0]           st3_byte_increment;
  logic                  st3_threshold_valid;
  logic [RANK_WIDTH-1:0] st3_threshold_candidate;

  // load stage 0 from the rank unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st0_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      st0_valid <= in_valid && !in_second;
      second_valid <= in_valid && in_second;
    end
  end

  // Stage registers sit behind clock gates that open only for a valid
  // operation, since an operation enters at most every second cycle.
  logic st0_clk;
  logic second_clk;
  logic st1_clk;
  logic st2_clk;
  logic st3_clk;
  logic counter_clk;

  fsr_clock_gate u_st0_gate (
    .clk         (clk),
    .enable      (in_valid && !in_second),
    .test_enable (scan_en),
    .gated_clk   (st0_clk)
  );

  always_ff @(posedge st0_clk) begin
    st0_set <= in_fingerprint[8:0];
    st0_tag <= in_fingerprint[60:9];
    st0_bytes <= in_bytes;
    st0_rank <= in_rank;
    st0_weight_zero <= in_weight_zero;
  end

  fsr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (in_valid && in_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_bytes <= in_bytes;
    second_rank <= in_rank;
  end

  // drive the four banks: write, then drain read, then lookup
  logic [WORD_WIDTH-1:0] bank_rdata [4];
  logic [1:0]            drain_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_write;
    logic       bank_drain;
    logic       bank_lookup;
    logic [7:0] bank_addr;

    assign bank_write = st3_write && {st3_way, st3_set[0]} == 2'(b);
    assign bank_drain = drain_read_valid && {drain_read_slot[9], drain_read_slot[0]} == 2'(b);
    assign bank_lookup = st0_valid && !st0_weight_zero && st0_set[0] == b[0];

    always_comb begin
      if (bank_write) begin
        bank_addr = st3_set[8:1];
      end else if (bank_drain) begin
        bank_addr = drain_read_slot[8:1];
      end else begin
        bank_addr = st0_set[8:1];
      end
    end

    fsr_sram_256x128 u_bank (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (bank_write || bank_drain || bank_lookup),
      .we         (bank_write),
      .addr       (bank_addr),
      .wdata      (st3_word),
      .bist_ce    (table_bist_ce[b]),
      .bist_we    (table_bist_we[b]),
      .bist_addr  (table_bist_addr),
      .bist_wdata (table_bist_wdata),
      .rdata      (bank_rdata[b])
    );

    assign table_bist_rdata[WORD_WIDTH*b +: WORD_WIDTH] = bank_rdata[b];
  end

  // return the drain's word a cycle after its read
  always_ff @(posedge clk) begin
    if (drain_read_valid) begin
      drain_bank <= {drain_read_slot[9], drain_read_slot[0]};
    end
  end

  assign drain_read_word = bank_rdata[drain_bank];

  // stage 1: forward the write of the operation before on a {way, set} match
  logic                  forward0;
  logic                  forward1;
  logic [WORD_WIDTH-1:0] word0;
  logic [WORD_WIDTH-1:0] word1;
  logic                  valid0;
  logic                  valid1;
  logic                  match0;
  logic                  match1;
  logic [11:0]           signature;
  logic                  select_way;
  logic                  hit;
  logic [SLOTS-1:0]      valid_bits;

  assign forward0 = st3_write && !st3_way && ahead_same_set;
  assign forward1 = st3_write && st3_way && ahead_same_set;
  assign word0 = forward0 ? st3_word : bank_rdata[{1'b0, st1_set[0]}];
  assign word1 = forward1 ? st3_word : bank_rdata[{1'b1, st1_set[0]}];

  // compare tags against the valid vector
  assign valid0 = valid_bits[{1'b0, st1_set}];
  assign valid1 = valid_bits[{1'b1, st1_set}];
  assign match0 = valid0 && word0[TAG_WIDTH-1:0] == st1_tag;
  assign match1 = valid1 && word1[TAG_WIDTH-1:0] == st1_tag;
  assign hit = match0 || match1;

  // pick the hit word, or else the word that would take the signature
  assign signature = {st1_tag[19:9], 1'b1};
  assign select_way = hit ? !match0 : st1_tag[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
    end else begin
      st1_valid <= st0_valid;
      st2_valid <= st1_valid;
    end
  end

  // Compare the sets while the operation ahead is still deciding, to take
  // the compare off the stage 1 path.
  fsr_clock_gate u_st1_gate (
    .clk         (clk),
    .enable      (st0_valid),
    .test_enable (scan_en),
    .gated_clk   (st1_clk)
  );

  always_ff @(posedge st1_clk) begin
    ahead_same_set <= st2_set == st0_set;
    st1_set <= st0_set;
    st1_tag <= st0_tag;
    st1_bytes <= st0_bytes;
    st1_rank <= st0_rank;
    st1_weight_zero <= st0_weight_zero;
  end

  fsr_clock_gate u_st2_gate (
    .clk         (clk),
    .enable      (st1_valid),
    .test_enable (scan_en),
    .gated_clk   (st2_clk)
  );

  always_ff @(posedge st2_clk) begin
    st2_set <= st1_set;
    st2_tag <= st1_tag;
    st2_bytes <= st1_bytes;
    st2_rank <= st1_rank;
    st2_weight_zero <= st1_weight_zero;
    st2_second <= second_valid;
    st2_second_bytes <= second_bytes;
    st2_second_rank <= second_rank;
    st2_second_lower <= second_rank < st1_rank;
    st2_byte_sum <= 17'(st1_bytes) + (second_valid ? 17'(second_bytes) : 17'd0);
    st2_hit <= hit;
    st2_full <= valid0 && valid1;
    st2_free_way <= valid0;
    st2_select_way <= select_way;
    st2_signature_match <= word0[127:116] == signature || word1[127:116] == signature;
    st2_base_word <= select_way ? word1 : word0;
  end

  // stage 2: compare both packets with the root
  logic [RANK_WIDTH-1:0] root_rank;
  logic [SLOT_WIDTH-1:0] root_slot;
  logic                  root_empty;
  logic                  first_below;
  logic                  second_below;

  assign root_rank = root[NODE_WIDTH-1:SLOT_WIDTH];
  assign root_slot = root[SLOT_WIDTH-1:0];
  assign root_empty = root_rank == RANK_EMPTY;
  assign first_below = st2_rank < root_rank;
  assign second_below = st2_second_rank < root_rank;

  // decide the first packet, then the second after the first's outcome
  logic update_op;
  logic first_hit;
  logic first_miss;
  logic admit_first;
  logic space_first;
  logic rank_first;
  logic second_present;
  logic second_hit;
  logic second_miss;
  logic admit_second;
  logic space_second;
  logic rank_second;
  logic admit;
  logic signature_write;
  logic retire;

  assign update_op = st2_valid && !st2_weight_zero;
  assign first_hit = update_op && st2_hit;
  assign first_miss = update_op && !st2_hit;
  assign admit_first = first_miss && first_below && !st2_full;
  assign space_first = first_miss && first_below && st2_full;
  assign rank_first = first_miss && !first_below;

  assign second_present = update_op && st2_second;
  assign second_hit = second_present && (st2_hit || admit_first);
  assign second_miss = second_present && !st2_hit && !admit_first;
  assign admit_second = second_miss && rank_first && second_below && !st2_full;
  assign space_second = second_miss && second_below && st2_full;
  assign rank_second = second_miss && !second_below;

  assign admit = admit_first || admit_second;
  assign retire = admit && !root_empty;

  // write a new signature only when neither word of the set holds it
  assign signature_write = (space_first || space_second) && !st2_signature_match;

  // The operation ahead writes in this one's stage 1, where its word is
  // forwarded, so the add takes registered operands and needs no mux of its own.
  logic [BYTES_WIDTH:0]     byte_total;
  logic [BYTES_WIDTH-1:0]   hit_bytes;
  logic [PACKETS_WIDTH:0]   packet_total;
  logic [PACKETS_WIDTH-1:0] hit_packets;

  assign byte_total = {1'b0, st2_base_word[115:76]} + (BYTES_WIDTH + 1)'(st2_byte_sum);
  assign hit_bytes = byte_total[BYTES_WIDTH] ? '1 : byte_total[BYTES_WIDTH-1:0];
  assign packet_total = {1'b0, st2_base_word[75:52]} + (PACKETS_WIDTH + 1)'(st2_second ? 2 : 1);
  assign hit_packets = packet_total[PACKETS_WIDTH] ? '1 : packet_total[PACKETS_WIDTH-1:0];

  // build the word to write
  logic [WORD_WIDTH-1:0] write_word;

  always_comb begin
    if (admit_first) begin
      write_word = {12'd0, 23'd0, st2_byte_sum, 22'd0, st2_second ? 2'd2 : 2'd1, st2_tag};
    end else if (admit_second) begin
      write_word = {12'd0, 24'd0, st2_second_bytes, 23'd0, 1'b1, st2_tag};
    end else if (signature_write) begin
      write_word = {st2_tag[19:9], 1'b1, st2_base_word[115:0]};
    end else begin
      write_word = {st2_base_word[127:116], hit_bytes, hit_packets, st2_tag};
    end
  end

  // pick the threshold candidate
  logic [RANK_WIDTH-1:0] threshold_candidate;

  always_comb begin
    if (retire) begin
      threshold_candidate = root_rank;
    end else if (rank_first && rank_second && st2_second_lower) begin
      threshold_candidate = st2_second_rank;
    end else if (rank_first) begin
      threshold_candidate = st2_rank;
    end else begin
      threshold_candidate = st2_second_rank;
    end
  end

  // ask the heap to replace its root
  assign insert_valid = admit;
  assign insert_node = {admit_first ? st2_rank : st2_second_rank, st2_free_way, st2_set};

  // register the write and the counter increments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st3_valid <= 1'b0;
      st3_write <= 1'b0;
    end else begin
      st3_valid <= st2_valid;
      st3_write <= first_hit || admit || signature_write;
    end
  end

  fsr_clock_gate u_st3_gate (
    .clk         (clk),
    .enable      (st2_valid),
    .test_enable (scan_en),
    .gated_clk   (st3_clk)
  );

  always_ff @(posedge st3_clk) begin
    st3_update <= first_hit;
    st3_way <= admit ? st2_free_way : st2_select_way;
    st3_set <= st2_set;
    st3_word <= write_word;
    st3_admission <= admit;
    st3_rank_refusals <= 2'(rank_first) + 2'(rank_second);
    st3_updates <= 2'(first_hit) + 2'(second_hit);
    st3_weight_zero <= st2_weight_zero;
    st3_space_flow <= signature_write;
    st3_space_packets <= 2'(space_first) + 2'(space_second);
    st3_threshold_valid <= retire || rank_first || rank_second;
    st3_threshold_candidate <= threshold_candidate;
    if (space_first && !space_second) begin
      st3_byte_increment <= 17'(st2_bytes);
    end else if (space_second && !space_first) begin
      st3_byte_increment <= 17'(st2_second_bytes);
    end else if (st2_weight_zero) begin
      st3_byte_increment <= 17'(st2_bytes);
    end else begin
      st3_byte_increment <= st2_byte_sum;
    end
  end

  // update the valid vector in groups behind clock gates
  logic [SLOT_WIDTH-1:0] admit_slot;

  assign admit_slot = {st2_free_way, st2_set};

  for (genvar g = 0; g < GROUPS; g++) begin : g_valid
    logic                  group_set;
    logic                  group_retire;
    logic                  group_clk;
    logic [GROUP_SIZE-1:0] group_bits;

    assign group_set = admit && admit_slot[SLOT_WIDTH-1:5] == 5'(g);
    assign group_retire = retire && root_slot[SLOT_WIDTH-1:5] == 5'(g);

    fsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || group_set || group_retire),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (clear) begin
          group_bits[i] <= 1'b0;
        end else if (group_set && admit_slot[4:0] == 5'(i)) begin
          group_bits[i] <= 1'b1;
        end else if (group_retire && root_slot[4:0] == 5'(i)) begin
          group_bits[i] <= 1'b0;
        end
      end
    end

    assign valid_bits[GROUP_SIZE*g +: GROUP_SIZE] = group_bits;
  end

  // stage 3: keep the status counters, saturating
  logic [RANK_WIDTH-1:0]    threshold;
  logic [23:0]              admissions;
  logic [23:0]              rank_refusals;
  logic [23:0]              updates;
  logic [23:0]              weight_zero_packets;
  logic [BYTES_WIDTH-1:0]   weight_zero_bytes;
  logic [23:0]              space_flows;
  logic [23:0]              space_packets;
  logic [BYTES_WIDTH-1:0]   space_bytes;

  function automatic logic [23:0] count_up(input logic [23:0] value, input logic [1:0] step);
    logic [24:0] total;
    total = {1'b0, value} + 25'(step);
    return total[24] ? '1 : total[23:0];
  endfunction

  function automatic logic [BYTES_WIDTH-1:0] add_bytes(input logic [BYTES_WIDTH-1:0] value,
                                                       input logic [16:0] step);
    logic [BYTES_WIDTH:0] total;
    total = {1'b0, value} + (BYTES_WIDTH + 1)'(step);
    return total[BYTES_WIDTH] ? '1 : total[BYTES_WIDTH-1:0];
  endfunction

  fsr_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (clear || st3_valid),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (clear) begin
      threshold <= RANK_EMPTY;
      admissions <= '0;
      rank_refusals <= '0;
      updates <= '0;
      weight_zero_packets <= '0;
      weight_zero_bytes <= '0;
      space_flows <= '0;
      space_packets <= '0;
      space_bytes <= '0;
    end else begin
      if (st3_threshold_valid && st3_threshold_candidate < threshold) begin
        threshold <= st3_threshold_candidate;
      end
      admissions <= count_up(admissions, {1'b0, st3_admission});
      rank_refusals <= count_up(rank_refusals, st3_rank_refusals);
      updates <= count_up(updates, st3_updates);
      space_flows <= count_up(space_flows, {1'b0, st3_space_flow});
      space_packets <= count_up(space_packets, st3_space_packets);
      if (st3_weight_zero) begin
        weight_zero_packets <= count_up(weight_zero_packets, 2'd1);
        weight_zero_bytes <= add_bytes(weight_zero_bytes, st3_byte_increment);
      end
      if (st3_space_packets != 2'd0) begin
        space_bytes <= add_bytes(space_bytes, st3_byte_increment);
      end
    end
  end

  // form the status records
  assign status0 = {24'd0, weight_zero_packets, updates, rank_refusals, admissions, threshold};
  assign status1 = {28'd0, weight_zero_bytes, space_bytes, space_packets, space_flows};

  assign busy = st0_valid || st1_valid || st2_valid || st3_valid;

  // check the phase and the write latency
  lookup_on_even_phase: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    st0_valid |-> !phase
  );

  second_joins_first: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    in_valid && in_second |-> st0_valid && !st0_weight_zero
  );

  hit_written_in_time: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    st3_valid && st3_update |-> st3_write && $past(st0_valid, 3)
  );

  // A flow updated in back-to-back operations must carry the sequential sum.
  back_to_back_sum: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    st3_valid && st3_update && $past(st3_write, 2)
      && $past({st3_way, st3_set}, 2) == {st3_way, st3_set}
    |-> st3_word[115:76] == add_bytes($past(st3_word[115:76], 2), st3_byte_increment)
  );

endmodule
