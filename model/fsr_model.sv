// Tomtit-FSR reference model
package fsr_model_pkg;

  localparam int SLICES = 8;
  localparam int SLOTS = 1024;
  localparam int MOST_NODES = 511;

  localparam logic [35:0] RANK_EMPTY = '1;
  localparam logic [63:0] ID_VALUE = 64'h5446_5352_0003_0009;
  localparam logic [63:0] WEIGHTS_RESET = 64'h0101_0101_0101_0101;

  localparam logic [3:0] BEAT_FLOW = 4'h1;
  localparam logic [3:0] BEAT_STATUS0 = 4'h2;
  localparam logic [3:0] BEAT_STATUS1 = 4'h3;
  localparam logic [3:0] BEAT_REPLY = 4'h4;
  localparam logic [3:0] BEAT_TRAILER = 4'h5;

  localparam logic [7:0] OP_SEED = 8'h01;
  localparam logic [7:0] OP_WEIGHTS = 8'h02;
  localparam logic [7:0] OP_INTERVAL = 8'h03;
  localparam logic [7:0] OP_END = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;

  typedef enum int {
    OUTCOME_CONFIG,
    OUTCOME_WEIGHT0,
    OUTCOME_HIT,
    OUTCOME_RANK_REFUSED,
    OUTCOME_ADMITTED,
    OUTCOME_SPACE_REFUSED
  } outcome_e;

  // An expected report beat. For drain beats, end_index counts the interval
  // ends before this one and slice is 8 on the trailer. For replies, end_index
  // names the end whose trailer the reply must precede, and slice is -1 for a
  // register reply.
  typedef struct {
    logic [255:0] data;
    bit           last;
    int           end_index;
    int           slice;
    bit           first_of_slice;
  } beat_t;

  function automatic logic [127:0] rotl128(logic [127:0] value, int amount);
    return (value << amount) | (value >> (128 - amount));
  endfunction

  function automatic logic [63:0] rotl64(logic [63:0] value, int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] fingerprint(logic [295:0] key, logic [63:0] seed);
    logic [127:0] compressed;
    logic [63:0]  a;
    logic [63:0]  b;
    logic [63:0]  mixed;
    logic [63:0]  round_constant;
    logic [63:0]  next_a;

    // compress the 5-tuple
    compressed = key[127:0] ^ rotl128(key[255:128], 41) ^ rotl128({88'b0, key[295:256]}, 83);

    // key with the seed
    a = compressed[127:64] ^ seed;
    b = compressed[63:0] ^ {seed[31:0], seed[63:32]};

    // run six rounds
    for (int round = 1; round <= 6; round++) begin
      round_constant = 64'(round) * 64'h9E37_79B9_7F4A_7C15;
      mixed = (rotl64(a, 1) & rotl64(a, 8)) ^ rotl64(a, 2) ^ round_constant;
      next_a = b ^ mixed;
      b = a;
      a = next_a;
    end
    return a ^ b;
  endfunction

  function automatic logic [35:0] rank_of(logic [63:0] print, logic [15:0] bytes, logic [7:0] weight);
    logic [31:0]  dividend;
    logic [23:0]  divisor;
    logic [127:0] quotient;
    logic [35:0]  rank;
    int           top_bit;
    int           exponent;

    dividend = print[60:29];
    divisor = 24'(bytes) * 24'(weight);
    if (dividend == 0) begin
      return '0;
    end

    // form u * 2**54 / d, truncated, so that the leading one gives the exponent
    quotient = (128'(dividend) << 54) / 128'(divisor);
    top_bit = 127;
    while (!quotient[top_bit]) begin
      top_bit--;
    end
    exponent = top_bit - 54;
    rank[35:30] = 6'(exponent + 32);
    rank[29:0] = 30'(quotient >> (top_bit - 30));
    if (rank == RANK_EMPTY) begin
      rank = RANK_EMPTY - 36'd1;
    end
    return rank;
  endfunction

  function automatic logic [255:0] slice_beat(logic [3:0] kind, int slice, logic [159:0] record);
    logic [255:0] beat;
    beat = '0;
    beat[255:252] = kind;
    beat[250:248] = 3'(slice);
    beat[159:0] = record;
    return beat;
  endfunction

  function automatic logic [23:0] add24(logic [23:0] count, logic [23:0] amount);
    logic [24:0] sum;
    sum = {1'b0, count} + {1'b0, amount};
    return sum[24] ? '1 : sum[23:0];
  endfunction

  function automatic logic [39:0] add40(logic [39:0] count, logic [39:0] amount);
    logic [40:0] sum;
    sum = {1'b0, count} + {1'b0, amount};
    return sum[40] ? '1 : sum[39:0];
  endfunction

  class fsr_model;

    int levels;
    int nodes;

    // configuration registers
    logic [63:0] seed;
    logic [63:0] weights;
    logic [31:0] interval_length;
    logic [63:0] intervals;
    logic [63:0] accepted;

    // slice state
    bit          valid [SLICES][SLOTS];
    logic [127:0] table_word [SLICES][SLOTS];
    logic [45:0] heap [SLICES][MOST_NODES];
    logic [35:0] threshold [SLICES];
    logic [23:0] admissions [SLICES];
    logic [23:0] refused_by_rank [SLICES];
    logic [23:0] updates [SLICES];
    logic [23:0] weight0_packets [SLICES];
    logic [39:0] weight0_bytes [SLICES];
    logic [23:0] space_flows [SLICES];
    logic [23:0] space_packets [SLICES];
    logic [39:0] space_bytes [SLICES];

    // expected report beats
    beat_t drain_beats [$];
    beat_t replies [$];
    int    ends;

    // outcome of the last descriptor, for directed cases
    outcome_e last_outcome;
    int       last_slice;
    logic [63:0] last_print;
    logic [35:0] last_rank;

    // totals since construction, for rate figures
    longint total_admitted;
    longint total_space_refused;
    longint total_rank_refused;

    function new(int heap_levels = 9);
      levels = heap_levels;
      nodes = (1 << heap_levels) - 1;
      ends = 0;
      total_admitted = 0;
      total_space_refused = 0;
      total_rank_refused = 0;
      reset();
    endfunction

    // core reset: registers, slices and every expectation in flight
    function void reset();
      seed = '0;
      weights = WEIGHTS_RESET;
      interval_length = '0;
      intervals = '0;
      accepted = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          table_word[slice][slot] = '0;
        end
        clear_slice(slice);
      end
      drain_beats.delete();
      replies.delete();
      ends = 0;
    endfunction

    function void clear_slice(int slice);
      for (int slot = 0; slot < SLOTS; slot++) begin
        valid[slice][slot] = 1'b0;
      end
      for (int node = 0; node < MOST_NODES; node++) begin
        heap[slice][node] = {RANK_EMPTY, 10'd0};
      end
      threshold[slice] = RANK_EMPTY;
      admissions[slice] = '0;
      refused_by_rank[slice] = '0;
      updates[slice] = '0;
      weight0_packets[slice] = '0;
      weight0_bytes[slice] = '0;
      space_flows[slice] = '0;
      space_packets[slice] = '0;
      space_bytes[slice] = '0;
    endfunction

    function logic [7:0] weight_of(logic [7:0] traffic_class);
      return weights[8 * traffic_class[7:5] +: 8];
    endfunction

    function logic [63:0] print_of(logic [319:0] descriptor);
      return fingerprint(descriptor[295:0], seed);
    endfunction

    function int slice_of(logic [319:0] descriptor);
      logic [63:0] print;
      print = print_of(descriptor);
      return int'(print[63:61]);
    endfunction

    function logic [35:0] root_rank(int slice);
      return heap[slice][0][45:10];
    endfunction

    function bit heap_full(int slice);
      for (int node = 0; node < nodes; node++) begin
        if (heap[slice][node][45:10] == RANK_EMPTY) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int flows_in_heap(int slice);
      int count;
      count = 0;
      for (int node = 0; node < nodes; node++) begin
        if (heap[slice][node][45:10] != RANK_EMPTY) begin
          count++;
        end
      end
      return count;
    endfunction

    // slot of a flow in the table, or -1
    function int slot_of(logic [63:0] print);
      int slice;
      logic [9:0] slot;
      slice = int'(print[63:61]);
      for (int way = 0; way < 2; way++) begin
        slot = {1'(way), print[8:0]};
        if (valid[slice][slot] && table_word[slice][slot][51:0] == print[60:9]) begin
          return int'(slot);
        end
      end
      return -1;
    endfunction

    function bit set_full(int slice, logic [8:0] set);
      return valid[slice][{1'b0, set}] && valid[slice][{1'b1, set}];
    endfunction

    // fingerprint of the flow in a slot, with the slice index on top
    function logic [63:0] print_in_slot(int slice, logic [9:0] slot);
      return {3'(slice), table_word[slice][slot][51:0], slot[8:0]};
    endfunction

    // replace the root of a heap array and sift the node down; path gets the nodes passed
    function void sift_down(inout logic [45:0] tree [MOST_NODES], input logic [45:0] moving, inout int path [$]);
      int node;
      int child;
      node = 0;
      path.delete();
      forever begin
        path.push_back(node);
        if (2 * node + 1 >= nodes) begin
          break;
        end
        child = 2 * node + 1;
        if (tree[child + 1][45:10] > tree[child][45:10]) begin
          child = child + 1;
        end
        if (tree[child][45:10] > moving[45:10]) begin
          tree[node] = tree[child];
          node = child;
        end else begin
          break;
        end
      end
      tree[node] = moving;
    endfunction

    // path nodes, from the root down, that two back-to-back replace-root operations share
    function int shared_levels(int slice, logic [35:0] first_rank, logic [35:0] second_rank);
      logic [45:0] tree [MOST_NODES];
      int first_path [$];
      int second_path [$];
      int shared;
      tree = heap[slice];
      sift_down(tree, {first_rank, 10'd0}, first_path);
      sift_down(tree, {second_rank, 10'd0}, second_path);
      shared = 0;
      while (shared < first_path.size() && shared < second_path.size()
             && first_path[shared] == second_path[shared]) begin
        shared++;
      end
      return shared;
    endfunction

    // one accepted descriptor, in sequence order
    function void accept(logic [319:0] descriptor);
      if (descriptor[311:296] == 16'd0) begin
        configure(descriptor);
      end else begin
        packet(descriptor);
      end
    endfunction

    function void packet(logic [319:0] descriptor);
      logic [63:0]  print;
      logic [15:0]  bytes;
      logic [7:0]   weight;
      logic [8:0]   set;
      logic [51:0]  tag;
      logic [9:0]   slot;
      logic [35:0]  rank;
      logic [45:0]  root;
      logic [11:0]  signature;
      logic [45:0]  tree [MOST_NODES];
      int           slice;
      int           path [$];

      accepted = accepted + 64'd1;
      print = print_of(descriptor);
      bytes = descriptor[311:296];
      weight = weight_of(descriptor[319:312]);
      slice = int'(print[63:61]);
      set = print[8:0];
      tag = print[60:9];
      last_slice = slice;
      last_print = print;
      last_rank = RANK_EMPTY;

      // count and drop weight 0
      if (weight == 8'd0) begin
        weight0_packets[slice] = add24(weight0_packets[slice], 24'd1);
        weight0_bytes[slice] = add40(weight0_bytes[slice], 40'(bytes));
        last_outcome = OUTCOME_WEIGHT0;
        return;
      end

      // update a flow in the table
      for (int way = 0; way < 2; way++) begin
        slot = {1'(way), set};
        if (valid[slice][slot] && table_word[slice][slot][51:0] == tag) begin
          table_word[slice][slot][75:52] = add24(table_word[slice][slot][75:52], 24'd1);
          table_word[slice][slot][115:76] = add40(table_word[slice][slot][115:76], 40'(bytes));
          updates[slice] = add24(updates[slice], 24'd1);
          last_outcome = OUTCOME_HIT;
          return;
        end
      end

      // refuse by rank
      rank = rank_of(print, bytes, weight);
      last_rank = rank;
      root = heap[slice][0];
      if (rank >= root[45:10]) begin
        refused_by_rank[slice] = add24(refused_by_rank[slice], 24'd1);
        if (rank < threshold[slice]) begin
          threshold[slice] = rank;
        end
        total_rank_refused++;
        last_outcome = OUTCOME_RANK_REFUSED;
        return;
      end

      // refuse for space, counting each signature once as a flow
      if (set_full(slice, set)) begin
        signature = {print[28:18], 1'b1};
        space_packets[slice] = add24(space_packets[slice], 24'd1);
        space_bytes[slice] = add40(space_bytes[slice], 40'(bytes));
        if (table_word[slice][{1'b0, set}][127:116] != signature
            && table_word[slice][{1'b1, set}][127:116] != signature) begin
          space_flows[slice] = add24(space_flows[slice], 24'd1);
          table_word[slice][{print[18], set}][127:116] = signature;
        end
        total_space_refused++;
        last_outcome = OUTCOME_SPACE_REFUSED;
        return;
      end

      // admit into the first free way
      slot = valid[slice][{1'b0, set}] ? {1'b1, set} : {1'b0, set};
      valid[slice][slot] = 1'b1;
      table_word[slice][slot] = {12'd0, 40'(bytes), 24'd1, tag};
      if (root[45:10] != RANK_EMPTY) begin
        valid[slice][root[9:0]] = 1'b0;
        if (root[45:10] < threshold[slice]) begin
          threshold[slice] = root[45:10];
        end
      end
      tree = heap[slice];
      sift_down(tree, {rank, slot}, path);
      heap[slice] = tree;
      admissions[slice] = add24(admissions[slice], 24'd1);
      total_admitted++;
      last_outcome = OUTCOME_ADMITTED;
    endfunction

    function void configure(logic [319:0] descriptor);
      logic [63:0] payload;
      payload = descriptor[63:0];
      last_outcome = OUTCOME_CONFIG;
      case (descriptor[319:312])
        OP_SEED: begin
          end_interval();
          seed = payload;
        end
        OP_WEIGHTS: weights = payload;
        OP_INTERVAL: interval_length = payload[31:0];
        OP_END: end_interval();
        OP_READ: read_register(payload[7:0]);
        default: ;
      endcase
    endfunction

    function logic [159:0] status0_record(int slice);
      logic [159:0] record;
      record = '0;
      record[35:0] = threshold[slice];
      record[59:36] = admissions[slice];
      record[83:60] = refused_by_rank[slice];
      record[107:84] = updates[slice];
      record[131:108] = weight0_packets[slice];
      record[159:156] = BEAT_STATUS0;
      return record;
    endfunction

    function logic [159:0] status1_record(int slice);
      logic [159:0] record;
      record = '0;
      record[23:0] = space_flows[slice];
      record[47:24] = space_packets[slice];
      record[87:48] = space_bytes[slice];
      record[127:88] = weight0_bytes[slice];
      record[159:156] = BEAT_STATUS1;
      return record;
    endfunction

    function void read_register(logic [7:0] address);
      beat_t reply;
      logic [63:0] value;
      reply.last = 1'b0;
      reply.end_index = ends;
      reply.slice = -1;
      reply.first_of_slice = 1'b0;
      if (address >= 8'h10 && address < 8'h20) begin
        reply.slice = int'(address[2:0]);
        if (address < 8'h18) begin
          reply.data = slice_beat(BEAT_STATUS0, reply.slice, status0_record(reply.slice));
        end else begin
          reply.data = slice_beat(BEAT_STATUS1, reply.slice, status1_record(reply.slice));
        end
      end else begin
        case (address)
          8'h00: value = ID_VALUE;
          8'h01: value = seed;
          8'h02: value = weights;
          8'h03: value = {32'd0, interval_length};
          8'h04: value = intervals;
          8'h05: value = accepted;
          default: value = '0;
        endcase
        reply.data = '0;
        reply.data[255:252] = BEAT_REPLY;
        reply.data[71:64] = address;
        reply.data[63:0] = value;
      end
      replies.push_back(reply);
    endfunction

    // end of interval: drain every slice in order, the trailer, then clear
    function void end_interval();
      beat_t beat;
      logic [159:0] record;
      logic [45:0] node_value;
      logic [9:0] slot;
      logic [127:0] word;
      int first_beat;
      int records;

      first_beat = drain_beats.size();
      beat.last = 1'b0;
      beat.end_index = ends;
      for (int slice = 0; slice < SLICES; slice++) begin
        beat.slice = slice;
        beat.first_of_slice = 1'b1;
        for (int node = 0; node < nodes; node++) begin
          node_value = heap[slice][node];
          if (node_value[45:10] != RANK_EMPTY) begin
            slot = node_value[9:0];
            word = table_word[slice][slot];
            record = '0;
            record[63:0] = print_in_slot(slice, slot);
            record[87:64] = word[75:52];
            record[127:88] = word[115:76];
            record[155:128] = node_value[45:18];
            record[159:156] = BEAT_FLOW;
            beat.data = slice_beat(BEAT_FLOW, slice, record);
            drain_beats.push_back(beat);
            beat.first_of_slice = 1'b0;
          end
        end
        beat.data = slice_beat(BEAT_STATUS0, slice, status0_record(slice));
        drain_beats.push_back(beat);
        beat.first_of_slice = 1'b0;
        beat.data = slice_beat(BEAT_STATUS1, slice, status1_record(slice));
        drain_beats.push_back(beat);
      end

      // count the flow records from the queue, not in a loop variable, to
      // avoid a Verilator 5.046 fault that loses the count in this function
      records = drain_beats.size() - first_beat - 2 * SLICES;
      beat.slice = SLICES;
      beat.first_of_slice = 1'b0;
      beat.data = '0;
      beat.data[255:252] = BEAT_TRAILER;
      beat.data[95:64] = 32'(records);
      beat.data[63:0] = intervals;
      beat.last = 1'b1;
      drain_beats.push_back(beat);

      intervals = intervals + 64'd1;
      for (int slice = 0; slice < SLICES; slice++) begin
        clear_slice(slice);
      end
      ends++;
    endfunction

  endclass

  // Source of new flows whose ranks fall strictly, slice by slice, so that
  // every one beats the root at its place in the sequence, whatever the
  // order in which the two inputs deliver them. It needs class c weighted
  // 2**c (WEIGHTS_POWERS), which lets the divisor grow through eight octaves.
  localparam logic [63:0] WEIGHTS_POWERS = 64'h8040_2010_0804_0201;

  class fsr_flow_source;

    fsr_model model;
    real      quotient_start;
    real      last_quotient [SLICES];
    logic [35:0] last_rank [SLICES];
    int       exhausted;

    function new(fsr_model target, real start = 60000.0);
      model = target;
      quotient_start = start;
      exhausted = 0;
      restart();
    endfunction

    // start again after the slices have cleared
    function void restart();
      for (int slice = 0; slice < SLICES; slice++) begin
        last_quotient[slice] = quotient_start;
        last_rank[slice] = RANK_EMPTY;
      end
    endfunction

    function logic [295:0] random_key();
      logic [295:0] key;
      for (int word = 0; word < 9; word++) begin
        key[32 * word +: 32] = $urandom;
      end
      key[295:288] = 8'd17;
      return key;
    endfunction

    // a key whose fingerprint lands in a slice (any slice when wanted < 0)
    function logic [295:0] key_for_slice(int wanted, output logic [63:0] print);
      logic [295:0] key;
      forever begin
        key = random_key();
        print = fingerprint(key, model.seed);
        if (wanted < 0 || int'(print[63:61]) == wanted) begin
          return key;
        end
      end
    endfunction

    // a new flow for a slice in the mask, with a rank below every rank this
    // source gave that slice before
    function logic [319:0] next(logic [7:0] slice_mask = 8'hFF);
      logic [295:0] key;
      logic [63:0]  print;
      logic [31:0]  dividend;
      logic [35:0]  rank;
      logic [7:0]   weight;
      longint       divisor;
      longint       needed;
      longint       bytes;
      int           slice;
      int           weight_class;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        key = random_key();
        print = fingerprint(key, model.seed);
        slice = int'(print[63:61]);
        dividend = print[60:29];
        if (!slice_mask[slice] || !dividend[31]) begin
          continue;
        end

        // smallest divisor that puts the quotient below the last one
        needed = longint'($floor(real'(dividend) / last_quotient[slice])) + 1;
        weight_class = 0;
        while (weight_class < 7 && (needed + (64'd1 << weight_class) - 1) / (64'd1 << weight_class) > 65535) begin
          weight_class++;
        end
        bytes = (needed + (64'd1 << weight_class) - 1) / (64'd1 << weight_class);
        if (bytes > 65535) begin
          exhausted++;
          continue;
        end
        weight = model.weights[8 * weight_class +: 8];
        if (weight == 8'd0) begin
          continue;
        end
        for (int step = 0; step < 4; step++) begin
          rank = rank_of(print, 16'(bytes), weight);
          if (rank < last_rank[slice] || bytes >= 65535) begin
            break;
          end
          bytes++;
        end
        if (rank >= last_rank[slice]) begin
          continue;
        end
        divisor = bytes * longint'(weight);
        last_quotient[slice] = real'(dividend) / real'(divisor);
        last_rank[slice] = rank;
        return {3'(weight_class), 5'd0, 16'(bytes), key};
      end
      $display("BENCH FAIL: the flow source found no new flow below the last rank");
      return '0;
    endfunction

  endclass

endpackage
