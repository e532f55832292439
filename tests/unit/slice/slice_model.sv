// Slice reference model
package slice_model;
  import fsr_pkg::*;

  localparam int NODES = 511;

  // find the highest set bit
  function automatic int top_bit(input logic [127:0] value);
    for (int i = 127; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // compute the rank code of a packet
  function automatic logic [35:0] rank_of(input logic [63:0] fingerprint, input logic [15:0] bytes,
                                          input logic [7:0] weight);
    logic [127:0] numerator;
    logic [127:0] divisor;
    logic [127:0] mantissa;
    logic [35:0]  code;
    int           exponent;

    numerator = 128'(fingerprint[60:29]);
    divisor = 128'(bytes) * 128'(weight);
    if (numerator == 0) begin
      return '0;
    end

    // settle the exponent so that 2**e <= u / d < 2**(e + 1)
    exponent = top_bit(numerator) - top_bit(divisor);
    if (exponent >= 0) begin
      if (numerator < (divisor << exponent)) begin
        exponent--;
      end
    end else begin
      if ((numerator << -exponent) < divisor) begin
        exponent--;
      end
    end

    // take 30 fraction bits, truncated
    if (30 - exponent >= 0) begin
      mantissa = (numerator << (30 - exponent)) / divisor;
    end else begin
      mantissa = numerator / (divisor << (exponent - 30));
    end
    code = {6'(exponent + 32), mantissa[29:0]};
    if (code == '1) begin
      code = code - 1;
    end
    return code;
  endfunction

  function automatic logic [23:0] count_up(input logic [23:0] value, input int step);
    logic [24:0] total;
    total = 25'(value) + 25'(step);
    return total[24] ? '1 : total[23:0];
  endfunction

  function automatic logic [39:0] add_bytes(input logic [39:0] value, input logic [39:0] step);
    logic [40:0] total;
    total = 41'(value) + 41'(step);
    return total[40] ? '1 : total[39:0];
  endfunction

  class slice_state;
    bit           slot_valid [1024];
    logic [127:0] words [1024];
    logic [45:0]  heap [NODES];
    logic [35:0]  threshold;
    logic [23:0]  admissions;
    logic [23:0]  rank_refusals;
    logic [23:0]  updates;
    logic [23:0]  weight_zero_packets;
    logic [39:0]  weight_zero_bytes;
    logic [23:0]  space_flows;
    logic [23:0]  space_packets;
    logic [39:0]  space_bytes;

    function new();
      foreach (words[i]) begin
        words[i] = '0;
      end
      clear();
    endfunction

    // empty the table, heap, threshold and counters
    function void clear();
      foreach (slot_valid[i]) begin
        slot_valid[i] = 1'b0;
      end
      foreach (heap[i]) begin
        heap[i] = {RANK_EMPTY, 10'd0};
      end
      threshold = RANK_EMPTY;
      admissions = '0;
      rank_refusals = '0;
      updates = '0;
      weight_zero_packets = '0;
      weight_zero_bytes = '0;
      space_flows = '0;
      space_packets = '0;
      space_bytes = '0;
    endfunction

    // replace the root and sift the new node down
    function void replace_root(input logic [45:0] node);
      int index;
      int left;
      int right;
      int child;

      index = 0;
      forever begin
        left = 2 * index + 1;
        right = 2 * index + 2;
        if (left >= NODES) begin
          break;
        end
        child = heap[right][45:10] > heap[left][45:10] ? right : left;
        if (heap[child][45:10] > node[45:10]) begin
          heap[index] = heap[child];
          index = child;
        end else begin
          break;
        end
      end
      heap[index] = node;
    endfunction

    // process one packet descriptor
    function void packet(input logic [63:0] fingerprint, input logic [15:0] bytes,
                         input logic [7:0] weight);
      logic [8:0]  set;
      logic [51:0] tag;
      logic [35:0] rank;
      logic [35:0] root_rank;
      logic [9:0]  slot;
      logic [11:0] signature;
      int          way;

      set = fingerprint[8:0];
      tag = fingerprint[60:9];

      if (weight == 8'd0) begin
        weight_zero_packets = count_up(weight_zero_packets, 1);
        weight_zero_bytes = add_bytes(weight_zero_bytes, 40'(bytes));
        return;
      end

      for (int w = 0; w < 2; w++) begin
        slot = {1'(w), set};
        if (slot_valid[slot] && words[slot][51:0] == tag) begin
          words[slot][75:52] = count_up(words[slot][75:52], 1);
          words[slot][115:76] = add_bytes(words[slot][115:76], 40'(bytes));
          updates = count_up(updates, 1);
          return;
        end
      end

      rank = rank_of(fingerprint, bytes, weight);
      root_rank = heap[0][45:10];
      if (!(rank < root_rank)) begin
        rank_refusals = count_up(rank_refusals, 1);
        if (rank < threshold) begin
          threshold = rank;
        end
        return;
      end

      if (slot_valid[{1'b0, set}] && slot_valid[{1'b1, set}]) begin
        signature = {fingerprint[28:18], 1'b1};
        if (words[{1'b0, set}][127:116] != signature && words[{1'b1, set}][127:116] != signature) begin
          space_flows = count_up(space_flows, 1);
          words[{fingerprint[18], set}][127:116] = signature;
        end
        space_packets = count_up(space_packets, 1);
        space_bytes = add_bytes(space_bytes, 40'(bytes));
        return;
      end

      way = slot_valid[{1'b0, set}] ? 1 : 0;
      slot = {1'(way), set};
      words[slot] = {12'd0, 24'd0, bytes, 24'd1, tag};
      slot_valid[slot] = 1'b1;
      admissions = count_up(admissions, 1);
      if (root_rank != RANK_EMPTY) begin
        slot_valid[heap[0][9:0]] = 1'b0;
        if (root_rank < threshold) begin
          threshold = root_rank;
        end
      end
      replace_root({rank, slot});
    endfunction

    // form the status records
    function logic [159:0] status_record(input bit second);
      if (second) begin
        return {4'h3, 28'd0, weight_zero_bytes, space_bytes, space_packets, space_flows};
      end
      return {4'h2, 24'd0, weight_zero_packets, updates, rank_refusals, admissions, threshold};
    endfunction

    // list the drain's records in order, then clear
    function void drain(ref logic [159:0] records [$]);
      logic [9:0] slot;

      records.delete();
      for (int i = 0; i < NODES; i++) begin
        if (heap[i][45:10] != RANK_EMPTY) begin
          slot = heap[i][9:0];
          records.push_back({4'h1, heap[i][45:18], words[slot][115:76], words[slot][75:52],
                             3'd0, words[slot][51:0], slot[8:0]});
        end
      end
      records.push_back(status_record(1'b0));
      records.push_back(status_record(1'b1));
      clear();
    endfunction

    // count the nonempty heap nodes
    function int flows();
      int total;
      total = 0;
      foreach (heap[i]) begin
        if (heap[i][45:10] != RANK_EMPTY) begin
          total++;
        end
      end
      return total;
    endfunction
  endclass

endpackage
