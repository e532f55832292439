// Tomtit-FSR top-level testbench
module fsr_tb;

  import fsr_model_pkg::*;

  localparam int TCK_HALF_NS = 20;
  localparam int DR_BITS = 4096;
  localparam int WBR_BITS = 347;
  localparam logic [31:0] IDCODE_VALUE = 32'h3F5A_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_WIR = 4'b0010;
  localparam logic [3:0] IR_WDR = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_SAMPLE = 3'b001;
  localparam logic [2:0] WS_MBIST = 3'b010;

  // pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc0_valid = 1'b0;
  logic [319:0] desc0_data = '0;
  logic         desc1_valid = 1'b0;
  logic [319:0] desc1_data = '0;
  logic         rpt_tready = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  wire          desc0_ready;
  wire          desc1_ready;
  wire          rpt_tvalid;
  wire  [255:0] rpt_tdata;
  wire          rpt_tlast;
  wire          tdo;
  wire  [31:0]  scan_out;

  fsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (desc0_valid),
    .desc0_ready (desc0_ready),
    .desc0_data  (desc0_data),
    .desc1_valid (desc1_valid),
    .desc1_ready (desc1_ready),
    .desc1_data  (desc1_data),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (rpt_tready),
    .rpt_tdata   (rpt_tdata),
    .rpt_tlast   (rpt_tlast),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  // A stretch set during the high phase lengthens the next low phase once.
  // The MBIST timing checks use it to place one sampling edge of tck.
  real tck_stretch_ns = 0.0;

  initial begin
    forever begin
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
      if (tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
    end
  end

  // bench state

  typedef enum int {AUTO_NONE, AUTO_CHURN, AUTO_SAME, AUTO_SPREAD, AUTO_MIX} auto_e;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HOLD} ready_e;

  typedef struct {
    logic [319:0] data;
    int           gap;
    bit           pair;
  } item_t;

  typedef struct {
    logic [295:0] key;
    logic [15:0]  bytes;
    logic [7:0]   traffic_class;
  } flow_t;

  fsr_model      model;
  fsr_flow_source source;

  string  test_name = "";
  longint cycle = 0;
  longint cycle_limit = 200000;
  int     errors = 0;
  bit     verbose = 1'b0;
  bit     reset_done = 1'b0;

  // input driver
  item_t  queue0 [$];
  item_t  queue1 [$];
  bit     offered [2] = '{1'b0, 1'b0};
  bit     taken [2] = '{1'b0, 1'b0};
  int     gap_left [2] = '{0, 0};
  auto_e  auto_mode [2] = '{AUTO_NONE, AUTO_NONE};
  logic [7:0] auto_mask = 8'hFF;
  flow_t  same_flow;
  flow_t  spread_flows [$];
  flow_t  recent_flows [$];
  flow_t  known_flows [logic [63:0]];
  longint accepted_total = 0;
  longint accept_cycle [2] = '{0, 0};
  longint ready_rise_cycle = -1;
  longint last_stall_cycle = 0;
  longint stall_accepted = 0;
  bit     stalled = 1'b0;
  int     model_ends_seen = 0;

  // report side
  ready_e ready_mode = READY_ALWAYS;
  int     ready_percent = 100;
  int     beats_to_release = 0;
  longint beats_received = 0;
  int     trailers_received = 0;
  bit     slice_started [SLICES];
  bit     timer_armed = 1'b0;
  int     unordered_slice = -1;
  beat_t  unordered_pool [$];
  logic [27:0] drain_ranks [SLICES][$];

  // An interval end whose place in the sequence is free is resolved after
  // the fact: from the next interval write on, descriptors wait here
  // instead of going to the model, and report beats wait too.
  typedef struct {
    logic [319:0] data;
    longint       cycle;
    bit           status_answered;
  } taken_t;

  bit       window_armed = 1'b0;
  bit       deferring = 1'b0;
  longint   window_start = 0;
  taken_t   deferred [$];
  fsr_model snapshot;
  bit       holding = 1'b0;
  logic [255:0] held_data [$];
  bit       held_last [$];
  longint   held_cycle [$];
  longint   last_held_cycle = 0;
  realtime  accept_time [2] = '{0.0, 0.0};

  // quiet checks of held beats against a candidate expectation
  bit       trial = 1'b0;
  int       trial_errors = 0;
  string    trial_messages [$];

  // messages

  function automatic string describe(logic [255:0] beat, bit last);
    string text;
    case (beat[255:252])
      BEAT_FLOW: text = $sformatf("flow slice %0d print %h packets %0d bytes %0d rank %h",
                                  beat[250:248], beat[63:0], beat[87:64], beat[127:88], beat[155:128]);
      BEAT_STATUS0: text = $sformatf("status0 slice %0d threshold %h admitted %0d rank-refused %0d updates %0d weight0 %0d",
                                     beat[250:248], beat[35:0], beat[59:36], beat[83:60], beat[107:84], beat[131:108]);
      BEAT_STATUS1: text = $sformatf("status1 slice %0d space flows %0d packets %0d bytes %0d weight0 bytes %0d",
                                     beat[250:248], beat[23:0], beat[47:24], beat[87:48], beat[127:88]);
      BEAT_REPLY: text = $sformatf("reply address %h data %h", beat[71:64], beat[63:0]);
      BEAT_TRAILER: text = $sformatf("trailer interval %0d records %0d", beat[63:0], beat[95:64]);
      default: text = $sformatf("raw %h", beat);
    endcase
    if (last) begin
      text = {text, " with tlast"};
    end
    return text;
  endfunction

  string first_error = "";

  function automatic void fail(string message);
    if (trial) begin
      trial_errors++;
      trial_messages.push_back(message);
      return;
    end
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("[%0d] %s: error: %s", cycle, test_name, message);
    if (errors >= 6) begin
      $display("BENCH FAIL: %s (first of %0d errors)", first_error, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (trial) begin
      return;
    end
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // descriptors

  function automatic logic [319:0] config_desc(logic [7:0] opcode, logic [63:0] payload);
    return {opcode, 16'd0, 232'd0, payload};
  endfunction

  function automatic logic [319:0] packet_desc(flow_t flow);
    return {flow.traffic_class, flow.bytes, flow.key};
  endfunction

  function automatic logic [63:0] print_of_flow(flow_t flow);
    return fingerprint(flow.key, model.seed);
  endfunction

  function automatic flow_t flow_of(logic [319:0] descriptor);
    flow_t flow;
    flow.key = descriptor[295:0];
    flow.bytes = descriptor[311:296];
    flow.traffic_class = descriptor[319:312];
    return flow;
  endfunction

  // a new flow in a slice, of any rank
  function automatic flow_t random_flow(int slice, logic [15:0] bytes, logic [7:0] traffic_class);
    flow_t flow;
    logic [63:0] print;
    flow.key = source.key_for_slice(slice, print);
    flow.bytes = bytes;
    flow.traffic_class = traffic_class;
    return flow;
  endfunction

  // a new flow in one set of one slice
  function automatic flow_t flow_in_set(int slice, logic [8:0] set, logic [15:0] bytes, logic [7:0] traffic_class);
    flow_t flow;
    logic [63:0] print;
    forever begin
      flow.key = source.random_key();
      print = fingerprint(flow.key, model.seed);
      if (int'(print[63:61]) == slice && print[8:0] == set) begin
        break;
      end
    end
    flow.bytes = bytes;
    flow.traffic_class = traffic_class;
    return flow;
  endfunction

  // A key whose fingerprint under the current seed is print. The six rounds
  // are a Feistel network, so they run backwards from any final pair (a, b)
  // with a ^ b = print, and the compression is met through the low 128 bits.
  function automatic logic [295:0] key_of_print(logic [63:0] print);
    logic [63:0]  a;
    logic [63:0]  b;
    logic [63:0]  earlier_a;
    logic [63:0]  mixed;
    logic [127:0] compressed;
    logic [295:0] key;

    // undo the rounds
    a = {$urandom, $urandom};
    b = a ^ print;
    for (int round = 6; round >= 1; round--) begin
      earlier_a = b;
      mixed = (rotl64(earlier_a, 1) & rotl64(earlier_a, 8)) ^ rotl64(earlier_a, 2)
              ^ (64'(round) * 64'h9E37_79B9_7F4A_7C15);
      b = a ^ mixed;
      a = earlier_a;
    end

    // undo the seed and the compression
    compressed = {a ^ model.seed, b ^ {model.seed[31:0], model.seed[63:32]}};
    key[295:256] = {8'd17, $urandom};
    key[255:128] = {$urandom, $urandom, $urandom, $urandom};
    key[127:0] = compressed ^ rotl128(key[255:128], 41) ^ rotl128({88'b0, key[295:256]}, 83);
    if (fingerprint(key, model.seed) !== print) begin
      fail($sformatf("no key found for fingerprint %h", print));
    end
    return key;
  endfunction

  // a new flow of a chosen slice, hash word and set
  function automatic flow_t flow_with_print(int slice, logic [31:0] hash_word, logic [8:0] set,
                                            logic [15:0] bytes, logic [7:0] traffic_class);
    flow_t flow;
    logic [19:0] middle;
    middle = 20'($urandom);
    flow.key = key_of_print({3'(slice), hash_word, middle, set});
    flow.bytes = bytes;
    flow.traffic_class = traffic_class;
    return flow;
  endfunction

  // a flow from the source, remembered by its fingerprint
  function automatic flow_t churn_flow(logic [7:0] mask);
    flow_t flow;
    flow = flow_of(source.next(mask));
    known_flows[print_of_flow(flow)] = flow;
    return flow;
  endfunction

  function automatic void push(int port, logic [319:0] data);
    item_t item;
    item.data = data;
    item.gap = 0;
    item.pair = 1'b0;
    if (port == 0) begin
      queue0.push_back(item);
    end else begin
      queue1.push_back(item);
    end
  endfunction

  function automatic void push_gap(int port, int cycles);
    item_t item;
    item.data = '0;
    item.gap = cycles;
    item.pair = 1'b0;
    if (cycles <= 0) begin
      return;
    end
    if (port == 0) begin
      queue0.push_back(item);
    end else begin
      queue1.push_back(item);
    end
  endfunction

  // two descriptors accepted in one cycle, desc0 first in the sequence
  function automatic void push_pair(logic [319:0] data0, logic [319:0] data1);
    item_t item;
    item.gap = 0;
    item.pair = 1'b1;
    item.data = data0;
    queue0.push_back(item);
    item.data = data1;
    queue1.push_back(item);
  endfunction

  // Interval end rules

  localparam int READY_DROP_EDGES = 19;
  localparam int TRAILER_LIMIT_CYCLES = 7600;

  // A slice that leaves mbist clears, then takes the descriptors that
  // waited for it, so the bench counts it as busy for a while longer.
  localparam int BIST_SETTLE_CYCLES = 400;

  typedef enum int {SPAN_OPEN, SPAN_REPORT_HELD, SPAN_BIST} span_e;

  typedef struct {
    span_e  kind;
    longint opened;
    longint closed;
  } span_t;

  typedef struct {
    longint cycle;
    bit     status_answered;
    string  name;
  } end_taken_t;

  span_t      spans [$];
  end_taken_t drop_watch [$];
  end_taken_t ends_taken [int];
  longint     drain_first_cycle = -1;
  bit         inputs_open = 1'b0;
  longint     beat_cycle = 0;
  longint     status_reads = 0;
  longint     status_answers = 0;
  longint     bist_seen_cycle = -1;
  int         drops_checked = 0;
  int         drops_left_out = 0;
  int         longest_drop = 0;
  int         drains_held = 0;
  int         trailers_timed = 0;
  int         trailers_left_out = 0;
  longint     longest_trailer = -1;

  // cycles in which a condition held, as spans
  // The spans of all kinds share one queue, since an array of queues lost
  // its entries in one simulator.
  function automatic void extend_span(span_e kind, longint at);
    span_t span;
    for (int index = spans.size() - 1; index >= 0; index--) begin
      if (spans[index].kind == kind) begin
        if (spans[index].closed >= at - 1) begin
          spans[index].closed = at;
          return;
        end
        break;
      end
    end
    span.kind = kind;
    span.opened = at;
    span.closed = at;
    spans.push_back(span);
  endfunction

  // the first cycle from first to last in a span of kind, or -1
  function automatic longint span_within(span_e kind, longint first, longint last);
    foreach (spans[index]) begin
      if (spans[index].kind == kind && spans[index].closed >= first && spans[index].opened <= last) begin
        return spans[index].opened > first ? spans[index].opened : first;
      end
    end
    return -1;
  endfunction

  function automatic bit ends_interval(logic [319:0] data);
    return data[311:296] == 16'd0 && (data[319:312] == OP_END || data[319:312] == OP_SEED);
  endfunction

  function automatic bit reads_status(logic [319:0] data);
    return data[311:296] == 16'd0 && data[319:312] == OP_READ && data[7:0] >= 8'h10 && data[7:0] < 8'h20;
  endfunction

  // count status reads and watch ready behind every end, as the port takes them
  function automatic void watch_accept(int port, logic [319:0] data);
    end_taken_t taken;
    if (reads_status(data)) begin
      status_reads++;
    end
    if (ends_interval(data)) begin
      taken.cycle = cycle;
      taken.name = $sformatf("%s on desc%0d", data[319:312] == OP_END ? "End interval" : "Write seed", port);
      drop_watch.push_back(taken);
    end
  endfunction

  // keep the cycle of an end that the model has just taken
  function automatic void remember_end(logic [319:0] data, longint at, bit status_answered);
    end_taken_t taken;
    if (!ends_interval(data)) begin
      return;
    end
    taken.cycle = at;
    taken.status_answered = status_answered;
    taken.name = data[319:312] == OP_END ? "End interval" : "Write seed";
    ends_taken[model.ends - 1] = taken;
  endfunction

  // Check that both inputs stay held from an end's first drain beat to its
  // trailer, and time the trailer from the end where the provisos hold.
  function automatic void watch_drain(beat_t expected);
    end_taken_t taken;
    longint     open;
    longint     elapsed;
    if (!expected.last) begin
      return;
    end

    // inputs held through the drain
    drains_held++;
    open = span_within(SPAN_OPEN, drain_first_cycle, beat_cycle);
    if (open >= 0) begin
      fail($sformatf("desc*_ready high at cycle %0d, %0d cycles after the first drain beat and %0d before the trailer of interval %0d; both inputs stay held from the first drain beat to the trailer",
                     open, open - drain_first_cycle, beat_cycle - open, expected.end_index));
    end
    drain_first_cycle = -1;

    // time from the end, for ends taken from a descriptor
    if (!ends_taken.exists(expected.end_index)) begin
      return;
    end
    taken = ends_taken[expected.end_index];
    ends_taken.delete(expected.end_index);
    elapsed = beat_cycle - taken.cycle;
    if (!taken.status_answered || span_within(SPAN_REPORT_HELD, taken.cycle, beat_cycle) >= 0
        || span_within(SPAN_BIST, taken.cycle, beat_cycle) >= 0) begin
      trailers_left_out++;
      return;
    end
    trailers_timed++;
    if (elapsed > longest_trailer) begin
      longest_trailer = elapsed;
    end
    if (elapsed > TRAILER_LIMIT_CYCLES) begin
      fail($sformatf("trailer of interval %0d %0d cycles after its %s, over the %0d allowed with rpt_tready high, no slice in mbist and every earlier status read answered",
                     expected.end_index, elapsed, taken.name, TRAILER_LIMIT_CYCLES));
    end
  endfunction

  // forget what an end left open when the core resets
  function automatic void reset_end_rules();
    drop_watch.delete();
    ends_taken.delete();
    drain_first_cycle = -1;
    status_reads = 0;
    status_answers = 0;
    spans.delete();
  endfunction

  // report checker

  function automatic bit reply_allowed(beat_t reply);
    if (reply.end_index != trailers_received) begin
      return 1'b0;
    end
    return reply.slice < 0 || !slice_started[reply.slice];
  endfunction

  // Take a reply, which must not pass an earlier one of its source: the
  // register replies, or the status replies of one slice.
  function automatic void take_reply(int index);
    beat_t reply;
    reply = model.replies[index];
    for (int earlier = 0; earlier < index; earlier++) begin
      if (model.replies[earlier].slice == reply.slice && reply_allowed(model.replies[earlier])) begin
        fail($sformatf("%s left ahead of %s, whose read came earlier in the sequence; replies of one source keep sequence order",
                       describe(reply.data, 1'b0), describe(model.replies[earlier].data, 1'b0)));
        break;
      end
    end
    if (reply.slice >= 0 && !trial) begin
      status_answers++;
    end
    model.replies.delete(index);
  endfunction

  function automatic void check_replies_before(int end_index, int slice);
    foreach (model.replies[index]) begin
      if (model.replies[index].end_index <= end_index && (slice < 0 || model.replies[index].slice == slice)) begin
        fail($sformatf("reply not sent before %s: %s", slice < 0 ? "the trailer" : $sformatf("slice %0d's drain", slice),
                       describe(model.replies[index].data, 1'b0)));
      end
    end
  endfunction

  // tell whether a full drain that arrived is a heap at all
  function automatic void check_heap_order(int slice);
    int parent;
    if (drain_ranks[slice].size() != model.nodes) begin
      return;
    end
    for (int node = 1; node < model.nodes; node++) begin
      parent = (node - 1) / 2;
      if (drain_ranks[slice][node] > drain_ranks[slice][parent]) begin
        note($sformatf("slice %0d's drain as received is no heap: node %0d rank %h above its parent %0d rank %h",
                       slice, node, drain_ranks[slice][node], parent, drain_ranks[slice][parent]));
        return;
      end
    end
    note($sformatf("slice %0d's drain as received keeps heap order", slice));
  endfunction

  // after a drain leaves node order, match the rest of that slice's records as a set
  function automatic bit check_unordered(logic [255:0] data);
    if (unordered_slice < 0) begin
      return 1'b0;
    end
    if (data[255:252] == BEAT_FLOW && int'(data[250:248]) == unordered_slice) begin
      drain_ranks[unordered_slice].push_back(data[155:128]);
      foreach (unordered_pool[index]) begin
        if (unordered_pool[index].data === data) begin
          unordered_pool.delete(index);
          return 1'b1;
        end
      end
      fail($sformatf("slice %0d: record not expected anywhere in its drain: %s", unordered_slice, describe(data, 1'b0)));
      return 1'b1;
    end
    if (unordered_pool.size() > 0) begin
      fail($sformatf("slice %0d: %0d records missing from its drain, first %s", unordered_slice,
                     unordered_pool.size(), describe(unordered_pool[0].data, 1'b0)));
    end else begin
      note($sformatf("slice %0d: every record arrived, out of node order", unordered_slice));
    end
    check_heap_order(unordered_slice);
    unordered_slice = -1;
    unordered_pool.delete();
    return 1'b0;
  endfunction

  function automatic void check_beat(logic [255:0] data, logic last);
    beat_t expected;
    int    ahead;

    beats_received++;
    if (verbose) begin
      note($sformatf("beat %0d: %s", beats_received, describe(data, last)));
    end
    if (check_unordered(data)) begin
      return;
    end

    // replies, whose place among drain beats is free
    if (!last) begin
      foreach (model.replies[index]) begin
        if (model.replies[index].data === data && reply_allowed(model.replies[index])) begin
          take_reply(index);
          return;
        end
      end
    end

    // an interval that the timer ended, with the inputs idle
    if (model.drain_beats.size() == 0 && timer_armed) begin
      note("interval timer expired");
      model.end_interval();
      timer_armed = 1'b0;
    end

    // a read after an end answered before that end's trailer
    if (!last && (model.drain_beats.size() == 0 || data !== model.drain_beats[0].data)) begin
      foreach (model.replies[index]) begin
        if (model.replies[index].data === data && model.replies[index].end_index > trailers_received) begin
          fail($sformatf("%s before the trailer of interval %0d, whose end came ahead of its read; a read after an end is answered after that end's trailer",
                         describe(data, 1'b0), trailers_received));
          take_reply(index);
          return;
        end
      end
    end

    // INTERVALS counts every end ahead of the read
    if (!last && data[255:252] == BEAT_REPLY && data[71:64] == 8'h04) begin
      foreach (model.replies[index]) begin
        if (model.replies[index].slice < 0 && model.replies[index].data[71:64] == 8'h04) begin
          fail($sformatf("INTERVALS reads %0d, expected %0d; a read after an end is answered after that end's trailer and counts that end",
                         data[63:0], model.replies[index].data[63:0]));
          take_reply(index);
          return;
        end
      end
    end

    if (model.drain_beats.size() == 0) begin
      fail($sformatf("beat %0d not expected: %s", beats_received, describe(data, last)));
      return;
    end
    expected = model.drain_beats[0];
    if (!trial && drain_first_cycle < 0) begin
      drain_first_cycle = beat_cycle;
    end
    if (data !== expected.data || last !== expected.last) begin
      ahead = -1;
      foreach (model.drain_beats[index]) begin
        if (ahead < 0 && model.drain_beats[index].data === data) begin
          ahead = index;
        end
      end
      fail($sformatf("beat %0d mismatch, %s: received %s; expected %s", beats_received,
                     ahead < 0 ? "not expected anywhere" : $sformatf("expected %0d beats later", ahead),
                     describe(data, last), describe(expected.data, expected.last)));

      // a flow record out of node order: take the rest of the slice as a set
      if (expected.data[255:252] == BEAT_FLOW && data[255:252] == BEAT_FLOW
          && expected.data[250:248] == data[250:248]) begin
        unordered_slice = expected.slice;
        if (expected.first_of_slice) begin
          slice_started[expected.slice] = 1'b1;
        end
        while (model.drain_beats.size() > 0 && model.drain_beats[0].data[255:252] == BEAT_FLOW
               && model.drain_beats[0].slice == unordered_slice) begin
          unordered_pool.push_back(model.drain_beats.pop_front());
        end
        void'(check_unordered(data));
        return;
      end

      // a few beats missing: skip them and take this one in its place
      for (int index = 0; index < ahead && ahead <= 4; index++) begin
        if (model.drain_beats[index].last) begin
          ahead = -1;
        end
      end
      if (ahead <= 0 || ahead > 4) begin
        void'(model.drain_beats.pop_front());
        return;
      end
      for (int skipped = 0; skipped < ahead; skipped++) begin
        if (model.drain_beats[0].first_of_slice) begin
          slice_started[model.drain_beats[0].slice] = 1'b1;
        end
        void'(model.drain_beats.pop_front());
      end
      expected = model.drain_beats[0];
    end
    void'(model.drain_beats.pop_front());
    if (expected.data[255:252] == BEAT_FLOW) begin
      drain_ranks[expected.slice].push_back(data[155:128]);
    end

    // replies go ahead of their slice's drain and of the trailer
    if (expected.first_of_slice) begin
      slice_started[expected.slice] = 1'b1;
      check_replies_before(expected.end_index, expected.slice);
    end
    if (expected.last) begin
      check_replies_before(expected.end_index, -1);
      if (!trial) begin
        watch_drain(expected);
      end
      trailers_received++;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_started[slice] = 1'b0;
        drain_ranks[slice].delete();
      end
    end
  endfunction

  // driver, on the falling edge, so that every pin is steady at the rising edge

  function automatic void next_offer(int port, ref item_t queue [$]);
    flow_t flow;
    item_t item;
    if (gap_left[port] > 0) begin
      gap_left[port]--;
      offered[port] = 1'b0;
      return;
    end
    if (queue.size() > 0) begin
      item = queue[0];
      if (item.gap > 0) begin
        queue.pop_front();
        gap_left[port] = item.gap - 1;
        offered[port] = 1'b0;
        return;
      end
      if (item.pair) begin
        offered[port] = 1'b0;
        return;
      end
      queue.pop_front();
      offered[port] = 1'b1;
      if (port == 0) begin
        desc0_data <= item.data;
      end else begin
        desc1_data <= item.data;
      end
      return;
    end
    offered[port] = 1'b1;
    case (auto_mode[port])
      AUTO_CHURN: flow = churn_flow(auto_mask);
      AUTO_SAME: flow = same_flow;
      AUTO_SPREAD: begin
        flow = spread_flows[$urandom_range(spread_flows.size() - 1)];
        flow.bytes = 16'($urandom_range(1500, 64));
      end
      AUTO_MIX: begin
        if (recent_flows.size() > 16 && $urandom_range(99) < 50) begin
          flow = recent_flows[$urandom_range(recent_flows.size() - 1)];
          flow.bytes = 16'($urandom_range(1500, 40));
        end else begin
          flow = churn_flow(auto_mask);
          recent_flows.push_back(flow);
          if (recent_flows.size() > 256) begin
            recent_flows.pop_front();
          end
        end
      end
      default: offered[port] = 1'b0;
    endcase
    if (offered[port]) begin
      if (port == 0) begin
        desc0_data <= packet_desc(flow);
      end else begin
        desc1_data <= packet_desc(flow);
      end
    end
  endfunction

  always @(negedge clk) begin
    logic ready_value;

    // sample the readies that the next edge sees, away from the edge
    inputs_open = desc0_ready === 1'b1 || desc1_ready === 1'b1;

    // watchdog
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog, %s still running after %0d cycles%s", test_name, cycle,
               errors > 0 ? {", after ", first_error} : "");
      $finish;
    end

    // report ready, and the beat that the next edge takes
    case (ready_mode)
      READY_ALWAYS: ready_value = 1'b1;
      READY_RANDOM: ready_value = $urandom_range(99) < ready_percent;
      default: ready_value = beats_to_release > 0 && rpt_tvalid === 1'b1;
    endcase
    if (ready_mode == READY_HOLD && ready_value) begin
      beats_to_release--;
    end
    rpt_tready <= ready_value;
    if (rst_n && reset_done && rpt_tvalid === 1'b1 && ready_value) begin
      if (holding) begin
        held_data.push_back(rpt_tdata);
        held_last.push_back(rpt_tlast);
        held_cycle.push_back(cycle);
        last_held_cycle = cycle;
      end else begin
        beat_cycle = cycle;
        check_beat(rpt_tdata, rpt_tlast);
      end
    end

    // retire descriptors taken at the last edge
    for (int port = 0; port < 2; port++) begin
      if (taken[port]) begin
        offered[port] = 1'b0;
        taken[port] = 1'b0;
      end
    end

    // present the next descriptors
    if (rst_n) begin
      if (!offered[0]) begin
        next_offer(0, queue0);
      end
      if (!offered[1]) begin
        next_offer(1, queue1);
      end
      if (!offered[0] && !offered[1] && gap_left[0] == 0 && gap_left[1] == 0
          && queue0.size() > 0 && queue1.size() > 0 && queue0[0].pair && queue1[0].pair
          && desc0_ready === 1'b1 && desc1_ready === 1'b1) begin
        desc0_data <= queue0[0].data;
        desc1_data <= queue1[0].data;
        void'(queue0.pop_front());
        void'(queue1.pop_front());
        offered[0] = 1'b1;
        offered[1] = 1'b1;
      end
    end else begin
      offered[0] = 1'b0;
      offered[1] = 1'b0;
    end
    desc0_valid <= offered[0];
    desc1_valid <= offered[1];
  end

  // Give an accepted descriptor to the model, or keep it while an interval
  // end is open. An armed window opens behind the next interval write.
  function automatic void take_descriptor(logic [319:0] data);
    taken_t entry;
    if (deferring) begin
      entry.data = data;
      entry.cycle = cycle;
      entry.status_answered = status_reads == status_answers;
      deferred.push_back(entry);
      return;
    end
    model.accept(data);
    remember_end(data, cycle, status_reads == status_answers);
    if (window_armed && data[311:296] == 16'd0 && data[319:312] == OP_INTERVAL) begin
      window_armed = 1'b0;
      deferring = 1'b1;
      window_start = cycle;
      snapshot = new model;
    end
  endfunction

  // descriptors taken at the rising edge go to the model, desc0 first
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && reset_done && ready_rise_cycle < 0 && desc0_ready === 1'b1) begin
      ready_rise_cycle = cycle;
    end
    if (rst_n && reset_done) begin
      if (desc0_valid && desc0_ready === 1'b1) begin
        watch_accept(0, desc0_data);
        take_descriptor(desc0_data);
        taken[0] = 1'b1;
        accepted_total++;
        accept_cycle[0] = cycle;
        accept_time[0] = $realtime;
      end
      if (desc1_valid && desc1_ready === 1'b1) begin
        watch_accept(1, desc1_data);
        take_descriptor(desc1_data);
        taken[1] = 1'b1;
        accepted_total++;
        accept_cycle[1] = cycle;
        accept_time[1] = $realtime;
      end
      if (desc0_valid && desc0_ready !== 1'b1 && !stalled) begin
        last_stall_cycle = cycle;
        stall_accepted = accepted_total;
      end
      stalled = desc0_valid && desc0_ready !== 1'b1;
      if (model.ends != model_ends_seen) begin
        model_ends_seen = model.ends;
        source.restart();
        if (verbose) begin
          foreach (model.drain_beats[index]) begin
            note($sformatf("expect %0d: %s", index, describe(model.drain_beats[index].data, model.drain_beats[index].last)));
          end
        end
      end
    end
  end

  // port rules

  // report stream: a stalled beat stays, unchanged
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   rpt_tvalid && !rpt_tready |=> rpt_tvalid && $stable(rpt_tdata) && $stable(rpt_tlast))
    else $error("rpt_tvalid fell or the beat changed before rpt_tready");

  // report stream: known values, and tlast only on a trailer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   !$isunknown({rpt_tvalid, desc0_ready, desc1_ready}))
    else $error("rpt_tvalid or desc*_ready unknown");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   rpt_tvalid |-> !$isunknown({rpt_tdata, rpt_tlast}))
    else $error("report beat unknown while rpt_tvalid is high");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   rpt_tvalid && rpt_tlast |-> rpt_tdata[255:252] == BEAT_TRAILER)
    else $error("rpt_tlast on a beat other than the trailer");

  // descriptor inputs: the bench holds an offer until it is taken
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   desc0_valid && !desc0_ready |=> desc0_valid && $stable(desc0_data))
    else $error("desc0 offer withdrawn");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
                   desc1_valid && !desc1_ready |=> desc1_valid && $stable(desc1_data))
    else $error("desc1 offer withdrawn");

  // no transfer while the core is in reset
  assert property (@(posedge clk) cycle > 2 && !rst_n && $past(!rst_n)
                   |-> desc0_ready !== 1'b1 && desc1_ready !== 1'b1 && rpt_tvalid !== 1'b1)
    else $error("ready or rpt_tvalid high during rst_n");

  // TAP state as the pins drive it, for the wrappers that hold WS_MBIST

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_e;

  tap_state_e  tap_state = TAP_RESET;
  logic [3:0]  followed_ir = IR_IDCODE;
  logic [3:0]  ir_shift = '0;
  logic [23:0] wir_shift = '0;
  logic [2:0]  followed_wir [SLICES] = '{default: WS_BYPASS};

  function automatic tap_state_e next_tap_state(tap_state_e state, logic tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  function automatic void follow_tap_reset();
    tap_state = TAP_RESET;
    followed_ir = IR_IDCODE;
    for (int slice = 0; slice < SLICES; slice++) begin
      followed_wir[slice] = WS_BYPASS;
    end
  endfunction

  // The update takes effect at the falling edge, half a tck period after
  // the bench sees it here, which only widens the time counted as mbist.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      follow_tap_reset();
    end else begin

      // capture and shift in the state being left
      case (tap_state)
        TAP_CAPTURE_IR: ir_shift = 4'b0001;
        TAP_SHIFT_IR: ir_shift = {tdi, ir_shift[3:1]};
        TAP_CAPTURE_DR: begin
          for (int slice = 0; slice < SLICES; slice++) begin
            wir_shift[3 * slice +: 3] = followed_wir[slice];
          end
        end
        TAP_SHIFT_DR: wir_shift = {tdi, wir_shift[23:1]};
        default: ;
      endcase

      // update in the state entered
      tap_state = next_tap_state(tap_state, tms);
      case (tap_state)
        TAP_RESET: follow_tap_reset();
        TAP_UPDATE_IR: followed_ir = ir_shift;
        TAP_UPDATE_DR: begin
          if (followed_ir == IR_WIR) begin
            for (int slice = 0; slice < SLICES; slice++) begin
              followed_wir[slice] = wir_shift[3 * slice +: 3];
            end
          end
        end
        default: ;
      endcase
    end
  end

  function automatic bit some_slice_in_mbist();
    if (test_mode) begin
      return 1'b0;
    end
    foreach (followed_wir[slice]) begin
      if (followed_wir[slice] == WS_MBIST) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ready behind each End interval and seed write
  always @(posedge clk) begin
    end_taken_t taken;
    bit open;
    if (some_slice_in_mbist()) begin
      bist_seen_cycle = cycle;
    end
    if (!rst_n || !reset_done) begin
      drop_watch.delete();
    end else begin

      // record the conditions of this cycle
      open = inputs_open;
      if (open) begin
        extend_span(SPAN_OPEN, cycle);
      end
      if (rpt_tready !== 1'b1) begin
        extend_span(SPAN_REPORT_HELD, cycle);
      end
      if (bist_seen_cycle >= 0 && cycle - bist_seen_cycle <= BIST_SETTLE_CYCLES) begin
        extend_span(SPAN_BIST, cycle);
      end

      // The sample at the nth edge after the accepting one shows the ready
      // that the (n - 1)th edge set.
      while (drop_watch.size() > 0 && drop_watch[0].cycle < cycle) begin
        taken = drop_watch[0];
        if (!open) begin
          drops_checked++;
          if (cycle - taken.cycle - 1 > longest_drop) begin
            longest_drop = int'(cycle - taken.cycle - 1);
          end
          void'(drop_watch.pop_front());
          continue;
        end
        if (cycle - taken.cycle <= READY_DROP_EDGES) begin
          break;
        end
        if (span_within(SPAN_REPORT_HELD, taken.cycle, cycle) >= 0 || span_within(SPAN_BIST, taken.cycle, cycle) >= 0) begin
          drops_left_out++;
        end else begin
          fail($sformatf("desc*_ready not both low after the %0dth rising edge that follows the %s taken at cycle %0d, with rpt_tready high and no slice in mbist since",
                         READY_DROP_EDGES, taken.name, taken.cycle));
        end
        void'(drop_watch.pop_front());
      end
    end
  end

  // waits

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_inputs_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (queue0.size() > 0 || queue1.size() > 0 || offered[0] || offered[1]
           || gap_left[0] > 0 || gap_left[1] > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("inputs not taken within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_report_idle(int limit = 12000);
    longint start;
    start = cycle;
    while (model.drain_beats.size() > 0 || model.replies.size() > 0 || timer_armed) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d beats and %0d replies still missing after %0d cycles%s%s", model.drain_beats.size(),
                       model.replies.size(), limit, model.drain_beats.size() > 0 ?
                       $sformatf(", next %s", describe(model.drain_beats[0].data, model.drain_beats[0].last)) : "",
                       model.replies.size() > 0 ? $sformatf(", first reply %s", describe(model.replies[0].data, 1'b0)) : ""));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    longint start;
    start = cycle;
    while (!(desc0_ready === 1'b1 && desc1_ready === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("desc*_ready not high within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    auto_mode[0] = AUTO_NONE;
    auto_mode[1] = AUTO_NONE;
    wait_inputs_idle();
  endtask

  // end the interval on desc0, wait for the drain and the clear
  task automatic end_interval();
    push(0, config_desc(OP_END, 64'd0));
    wait_inputs_idle();
    wait_report_idle();
    wait_cycles(8);
    wait_ready(600);
  endtask

  task automatic read_register(int port, logic [7:0] address);
    push(port, config_desc(OP_READ, {56'd0, address}));
  endtask

  // Take each end of the window where desc0 starts to stall, when that comes
  // soon. The buffers ahead of a saturated slice are then full at both ends.
  task automatic window_point(output longint at_cycle, output longint at_count);
    longint seen;
    seen = last_stall_cycle;
    for (int step = 0; step < 300; step++) begin
      @(posedge clk);
      if (last_stall_cycle != seen) begin
        at_cycle = last_stall_cycle;
        at_count = stall_accepted;
        return;
      end
    end
    at_cycle = cycle;
    at_count = accepted_total;
  endtask

  // Accepted descriptors per 1,000 cycles over a window, held to the goal.
  // The window's ends fall on stalls, which can cost it a descriptor or two,
  // so a rate within 2% of the goal passes here; sign-off holds the figure
  // to the goal itself.
  task automatic measure_rate(string figure, int cycles, real goal);
    longint first_cycle;
    longint first_count;
    longint last_cycle;
    longint last_count;
    real rate;
    window_point(first_cycle, first_count);
    wait_cycles(cycles);
    window_point(last_cycle, last_count);
    rate = 1000.0 * real'(last_count - first_count) / real'(last_cycle - first_cycle);
    $display("FIGURE %s %.1f", figure, rate);
    note($sformatf("%s: %0d descriptors in %0d cycles", figure, last_count - first_count, last_cycle - first_cycle));
    if (rate < 0.98 * goal) begin
      fail($sformatf("%s is %.1f, below the goal of %.0f", figure, rate, goal));
    end
  endtask

  // resets

  task automatic apply_core_reset(int cycles);
    @(negedge clk);
    auto_mode[0] = AUTO_NONE;
    auto_mode[1] = AUTO_NONE;
    queue0.delete();
    queue1.delete();
    gap_left[0] = 0;
    gap_left[1] = 0;
    offered[0] = 1'b0;
    offered[1] = 1'b0;
    taken[0] = 1'b0;
    taken[1] = 1'b0;
    desc0_valid <= 1'b0;
    desc1_valid <= 1'b0;
    rst_n = 1'b0;
    reset_done = 1'b0;
    ready_rise_cycle = -1;
    model.reset();
    model_ends_seen = 0;
    source.restart();
    trailers_received = 0;
    timer_armed = 1'b0;
    reset_end_rules();
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_started[slice] = 1'b0;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  task automatic start_design();
    trst_n = 1'b0;
    tms = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    apply_core_reset(20);
    wait_ready(400);
    note("design out of reset");
  endtask

  // TAP

  // edges seen by tap_step, for the MBIST timing checks
  longint tck_rises = 0;
  longint tck_rises_at_fall = 0;
  realtime tck_fall_ns = 0.0;
  realtime tck_rise_ns = 0.0;

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tck_fall_ns = $realtime;
    tck_rises_at_fall = tck_rises;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tck_rise_ns = $realtime;
    tck_rises++;
    tdo_value = tdo;
  endtask

  task automatic tap_moves(logic [7:0] path, int steps);
    logic unused;
    for (int step = 0; step < steps; step++) begin
      tap_step(path[step], 1'b0, unused);
    end
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_reset();
    tap_moves(8'b0001_1111, 6);
  endtask

  task automatic tap_shift(input logic [DR_BITS-1:0] data_in, input int length, output logic [DR_BITS-1:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_moves(8'b0000_0001, 2);
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir_capture(instruction, captured);
  endtask

  task automatic tap_ir_capture(input logic [3:0] instruction, output logic [3:0] captured);
    logic [DR_BITS-1:0] seen;
    tap_moves(8'b0000_0011, 4);
    tap_shift({{(DR_BITS - 4){1'b0}}, instruction}, 4, seen);
    captured = seen[3:0];
  endtask

  task automatic tap_dr(input logic [DR_BITS-1:0] data_in, input int length, output logic [DR_BITS-1:0] data_out);
    tap_moves(8'b0000_0001, 3);
    tap_shift(data_in, length, data_out);
  endtask

  // Shift the first part bits, go through Exit1, Pause (twice) and Exit2
  // back to Shift, then shift the rest. Starts and ends in Shift.
  task automatic tap_shift_paused(input logic [DR_BITS-1:0] data_in, input int length, input int part,
                                  output logic [DR_BITS-1:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == part - 1 || index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index == part - 1) begin
        tap_moves(8'b0000_0100, 4);
      end
    end
    tap_moves(8'b0000_0001, 2);
  endtask

  task automatic tap_ir_paused(input logic [3:0] instruction, input int part, output logic [3:0] captured);
    logic [DR_BITS-1:0] seen;
    tap_moves(8'b0000_0011, 4);
    tap_shift_paused({{(DR_BITS - 4){1'b0}}, instruction}, 4, part, seen);
    captured = seen[3:0];
  endtask

  task automatic tap_dr_paused(input logic [DR_BITS-1:0] data_in, input int length, input int part,
                               output logic [DR_BITS-1:0] data_out);
    tap_moves(8'b0000_0001, 3);
    tap_shift_paused(data_in, length, part, data_out);
  endtask

  // one WIR for every slice, slice 0 nearest tdo; captured gets the WIRs in force before
  task automatic scan_wir(input logic [2:0] instruction [SLICES], output logic [2:0] captured [SLICES]);
    logic [DR_BITS-1:0] chain;
    logic [DR_BITS-1:0] seen;
    chain = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      chain[3 * slice +: 3] = instruction[slice];
    end
    tap_ir(IR_WIR);
    tap_dr(chain, 3 * SLICES, seen);
    for (int slice = 0; slice < SLICES; slice++) begin
      captured[slice] = seen[3 * slice +: 3];
    end
  endtask

  task automatic set_wir(logic [2:0] instruction [SLICES]);
    logic [2:0] captured [SLICES];
    scan_wir(instruction, captured);
  endtask

  task automatic set_all_wir(logic [2:0] instruction);
    logic [2:0] each [SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
      each[slice] = instruction;
    end
    set_wir(each);
  endtask

  // length of the chain between tdi and tdo, from a walking pattern
  task automatic chain_length(output int length);
    logic [DR_BITS-1:0] pattern;
    logic [DR_BITS-1:0] seen;
    bit aligned;
    pattern = '0;
    pattern[63:0] = 64'hC3A5_0F96_5AA5_3C01;
    tap_dr(pattern, 64, seen);
    length = -1;
    for (int delay = 1; delay < 32 && length < 0; delay++) begin
      aligned = 1'b1;
      for (int index = delay; index < 64; index++) begin
        if (seen[index] !== pattern[index - delay]) begin
          aligned = 1'b0;
        end
      end
      if (aligned) begin
        length = delay;
      end
    end
  endtask

  task automatic run_mbist_all(bit cut_short);
    logic [DR_BITS-1:0] start;
    logic [DR_BITS-1:0] status;
    bit all_done;

    // enter mbist; every slice loses its contents here
    set_all_wir(WS_MBIST);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.clear_slice(slice);
    end
    source.restart();
    note("every wrapper in WS_MBIST");

    // start every controller
    start = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      start[4 * slice] = 1'b1;
    end
    tap_ir(IR_WDR);
    tap_dr(start, 4 * SLICES, status);
    note("MBIST started on every slice");
    if (cut_short) begin
      return;
    end

    // poll done and fail
    for (int poll = 0; poll < 12; poll++) begin
      wait_cycles(1500);
      tap_dr('0, 4 * SLICES, status);
      all_done = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (status[4 * slice + 1] !== 1'b1) begin
          all_done = 1'b0;
        end
      end
      note($sformatf("MBIST poll %0d: done %b fail %b running %b", poll,
                     {status[29], status[25], status[21], status[17], status[13], status[9], status[5], status[1]},
                     {status[30], status[26], status[22], status[18], status[14], status[10], status[6], status[2]},
                     {status[31], status[27], status[23], status[19], status[15], status[11], status[7], status[3]}));
      if (all_done) begin
        break;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (status[4 * slice + 1] !== 1'b1) begin
        fail($sformatf("MBIST of slice %0d not done", slice));
      end else if (status[4 * slice + 2] !== 1'b0) begin
        fail($sformatf("MBIST of slice %0d failed", slice));
      end else begin
        note($sformatf("MBIST of slice %0d passed", slice));
      end
    end

    // leave mbist; each slice clears
    set_all_wir(WS_BYPASS);
    note("every wrapper back in WS_BYPASS");
  endtask

  // runs

  // full churn on every slice, the peak workload
  task automatic run_workload();
    cycle_limit = 40000;
    start_design();
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();

    note("full churn, new flows that beat the root, both inputs every cycle");
    auto_mask = 8'hFF;
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    wait_cycles(1500);
    $display("FIGURE workload_from_ns %0d", $time);
    measure_rate("desc_per_kcycle", 4000, 2000.0);
    $display("FIGURE workload_to_ns %0d", $time);

    // end the interval, a newcomer for the next one beside it on desc1
    stop_traffic();
    push_pair(config_desc(OP_END, 64'd0), packet_desc(churn_flow(8'hFF)));
    wait_inputs_idle();
    note($sformatf("interval ended after %0d admissions and %0d space refusals so far",
                   model.total_admitted, model.total_space_refused));
    wait_report_idle();
    note("drain of the full heaps checked");
    wait_ready(600);
    end_interval();
  endtask

  // Hold the report output, so that the status reads of one slice back up
  // into its queue behind the first whose beat finds no room. The slice gets
  // a status read and two packets of one flow, over and over, on alternate
  // lanes. Each beat let through then frees those three entries and the top
  // refills them, so the head of the full queue steps three slots a beat and
  // reaches every slot in 32 beats. The wait before the first beat and the
  // 64 repeats allow for up to 21 status beats held ahead of the stall, and
  // the beats are 32 cycles apart to leave time for the packets and the
  // refill.
  task automatic step_full_queue(int slice);
    logic [319:0] status_read;
    logic [319:0] entries [$];
    flow_t flows [2];
    flow_t flow;
    longint accepted_before;
    status_read = config_desc(OP_READ, 64'(8'h10 + slice));
    for (int index = 0; index < 2; index++) begin
      flows[index] = random_flow(slice, 16'd64, 8'h20);
      push(index, packet_desc(flows[index]));
    end
    wait_inputs_idle();

    // queue a status read and two packets, on desc0 and desc1 in turn
    for (int repeat_index = 0; repeat_index < 64; repeat_index++) begin
      flow = flows[repeat_index % 2];
      entries.push_back(status_read);
      flow.bytes = 16'(100 + 2 * repeat_index);
      entries.push_back(packet_desc(flow));
      flow.bytes = 16'(101 + 2 * repeat_index);
      entries.push_back(packet_desc(flow));
    end
    ready_mode = READY_HOLD;
    beats_to_release = 0;
    for (int index = 0; index < entries.size(); index += 2) begin
      push_pair(entries[index], entries[index + 1]);
    end

    // let the status beats fill the report path, then check that the inputs stall
    wait_cycles(600);
    accepted_before = accepted_total;
    wait_cycles(32);
    if (accepted_total != accepted_before || queue0.size() == 0) begin
      fail($sformatf("slice %0d: the inputs did not stall behind the held report output", slice));
    end

    // let one beat through at a time, each followed by the refill
    for (int beat = 0; beat < 32; beat++) begin
      beats_to_release = 1;
      wait_cycles(32);
    end
    ready_mode = READY_ALWAYS;
    wait_inputs_idle();
    wait_report_idle();
    note($sformatf("slice %0d: full queue stepped through every slot", slice));
  endtask

  // throughput of one slice
  task automatic run_slice_rate();
    flow_t flow;
    cycle_limit = 60000;
    start_design();
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();

    // one flow into slice 0 every cycle
    note("one flow into slice 0 every cycle");
    same_flow = random_flow(0, 16'd1500, 8'h00);
    auto_mode[0] = AUTO_SAME;
    wait_cycles(300);
    measure_rate("slice_same_flow_per_kcycle", 2000, 1000.0);
    stop_traffic();

    // established flows with spread keys into slice 5
    note("64 established flows, spread keys, into slice 5");
    for (int count = 0; count < 64; count++) begin
      push(0, packet_desc(churn_flow(8'h20)));
    end
    wait_inputs_idle();
    wait_cycles(200);
    foreach (known_flows[print]) begin
      if (int'(print[63:61]) == 5 && model.slot_of(print) >= 0) begin
        spread_flows.push_back(known_flows[print]);
      end
    end
    note($sformatf("%0d of them in the table", spread_flows.size()));
    auto_mode[0] = AUTO_SPREAD;
    wait_cycles(300);
    measure_rate("slice_spread_per_kcycle", 2000, 500.0);
    stop_traffic();

    // admissions into slice 2
    note("new flows that beat the root into slice 2");
    auto_mask = 8'h04;
    auto_mode[0] = AUTO_CHURN;
    wait_cycles(300);
    measure_rate("slice_admit_per_kcycle", 2000, 500.0);
    stop_traffic();
    note($sformatf("slice 2 holds %0d flows", model.flows_in_heap(2)));

    // Saturate each slice in turn, desc0 always into it and desc1 every
    // other cycle, so that its credits run out and return unevenly on the
    // two lanes.
    note("every slice saturated in turn, lane 1 at half the load of lane 0");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int step = 0; step < 60; step++) begin
        push_pair(packet_desc(random_flow(slice, 16'(200 + step), 8'h20)),
                  packet_desc(random_flow(step % 2 == 0 ? slice : (slice + 1) % SLICES, 16'(300 + step), 8'h40)));
      end
    end

    // end the interval right behind them, while slice 7 still lacks credits
    end_interval();
    note("drain checked");

    // step the full queue of every slice in turn
    note("every slice stalled behind the report output, its full queue stepped three slots a beat");
    for (int slice = 0; slice < SLICES; slice++) begin
      step_full_queue(slice);
    end
    end_interval();
    note("drain after the full queues checked");
  endtask

  // configuration writes and reads on both inputs
  task automatic run_config();
    flow_t flows [8];
    logic [63:0] weights;
    logic [63:0] weights_class3_off;
    logic [23:0] weight0_before;
    logic [23:0] updates_before;
    flow_t zero_flow;
    cycle_limit = 40000;
    start_design();

    // registers after reset
    note("register reads after reset");
    for (int address = 0; address < 8; address++) begin
      read_register(address % 2, 8'(address));
    end
    push_pair(config_desc(OP_READ, 64'h0F), config_desc(OP_READ, 64'hFF));
    for (int address = 8'h10; address < 8'h20; address++) begin
      read_register(address % 2, 8'(address));
    end
    wait_inputs_idle();
    wait_report_idle();

    // weight writes against packets in the same cycle
    note("weights on one input, packets on the other in the same cycle");
    weights = 64'h0807_0605_0403_0201;
    weights_class3_off = 64'h0807_0605_0003_0201;
    push(1, config_desc(OP_WEIGHTS, weights));
    push(0, config_desc(OP_READ, 64'h02));
    wait_inputs_idle();
    for (int index = 0; index < 8; index++) begin
      flows[index] = random_flow(index, 16'(100 + 50 * index), 8'h60);
    end
    push_pair(packet_desc(flows[0]), config_desc(OP_WEIGHTS, weights_class3_off));
    push_pair(config_desc(OP_WEIGHTS, weights), packet_desc(flows[1]));
    push_pair(config_desc(OP_WEIGHTS, weights_class3_off), packet_desc(flows[2]));
    push_pair(packet_desc(flows[3]), config_desc(OP_WEIGHTS, weights));
    push_pair(config_desc(OP_WEIGHTS, weights_class3_off), config_desc(OP_READ, 64'h02));
    push_pair(config_desc(OP_READ, 64'h02), config_desc(OP_WEIGHTS, weights));
    wait_inputs_idle();
    if (model.slot_of(print_of_flow(flows[0])) < 0 || model.slot_of(print_of_flow(flows[1])) < 0
        || model.weight0_packets[2] != 24'd1 || model.weight0_packets[3] != 24'd1) begin
      fail("weight cases did not reach the intended outcomes in the model");
    end

    // weight 0 on a flow in the table
    note("weight 0 on a flow in the table");
    push(0, config_desc(OP_WEIGHTS, weights_class3_off));
    for (int count = 0; count < 5; count++) begin
      push(0, packet_desc(flows[0]));
    end
    push(0, config_desc(OP_WEIGHTS, weights));
    flows[0].traffic_class = 8'h20;
    push(0, packet_desc(flows[0]));
    wait_inputs_idle();

    // An update and a weight-0 packet of one flow, back to back, are two
    // operations: the second is counted as weight 0, never as an update.
    note("update then weight-0 packet of one flow, same cycle and back to back");
    push(0, config_desc(OP_WEIGHTS, weights_class3_off));
    weight0_before = model.weight0_packets[0];
    updates_before = model.updates[0];
    zero_flow = flows[0];
    zero_flow.traffic_class = 8'h60;
    for (int count = 0; count < 4; count++) begin
      zero_flow.bytes = 16'(300 + count);
      push_pair(packet_desc(flows[0]), packet_desc(zero_flow));
    end
    for (int count = 0; count < 4; count++) begin
      zero_flow.bytes = 16'(400 + count);
      push(0, packet_desc(flows[0]));
      push(0, packet_desc(zero_flow));
    end
    push(0, config_desc(OP_WEIGHTS, weights));
    wait_inputs_idle();
    if (model.weight0_packets[0] - weight0_before != 24'd8 || model.updates[0] - updates_before != 24'd8) begin
      fail("the update and weight-0 pairs did not reach the intended counts in the model");
    end

    // status reads around packets of the same slice in one cycle
    note("slice status reads beside packets of that slice");
    push_pair(packet_desc(flows[4]), config_desc(OP_READ, 64'h14));
    push_pair(config_desc(OP_READ, 64'h15), packet_desc(flows[5]));
    push_pair(packet_desc(flows[4]), config_desc(OP_READ, 64'h1C));
    push_pair(config_desc(OP_READ, 64'h05), packet_desc(flows[6]));
    push_pair(packet_desc(flows[6]), config_desc(OP_READ, 64'h05));
    wait_inputs_idle();
    wait_report_idle();

    // seed write on desc1 with a packet on desc0, then packets at once on desc0
    note("seed on desc1, packets on desc0 in the same and the next cycles");
    flows[7] = random_flow(7, 16'd700, 8'h00);
    push_pair(packet_desc(flows[7]), config_desc(OP_SEED, 64'h0123_4567_89AB_CDEF));
    for (int count = 0; count < 6; count++) begin
      push(0, packet_desc(random_flow(-1, 16'(64 + count), 8'h00)));
    end
    push(0, packet_desc(flows[7]));
    wait_inputs_idle();
    wait_report_idle();
    wait_ready(600);

    // seed write on desc0 with a packet on desc1 in the same cycle
    note("seed on desc0, packet on desc1 in the same cycle");
    push_pair(config_desc(OP_SEED, 64'hFEDC_BA98_7654_3210), packet_desc(flows[7]));
    for (int count = 0; count < 6; count++) begin
      push(1, packet_desc(random_flow(-1, 16'(1000 + count), 8'h40)));
    end
    push(0, config_desc(OP_READ, 64'h01));
    wait_inputs_idle();
    wait_report_idle();
    wait_ready(600);

    // interval length, unknown opcodes and the counters
    note("interval length, unknown opcodes, counters");
    push(0, config_desc(OP_INTERVAL, 64'h0000_0000_0012_3456));
    push(1, config_desc(OP_READ, 64'h03));
    push(0, config_desc(OP_INTERVAL, 64'd0));
    push(0, config_desc(8'h00, 64'hFFFF_FFFF_FFFF_FFFF));
    push(1, config_desc(8'h06, 64'hFFFF_FFFF_FFFF_FFFF));
    push(1, config_desc(8'hFF, 64'hFFFF_FFFF_FFFF_FFFF));
    wait_inputs_idle();
    push_pair(config_desc(OP_READ, 64'h03), config_desc(OP_READ, 64'h02));
    push_pair(config_desc(OP_READ, 64'h04), config_desc(OP_READ, 64'h05));
    push_pair(config_desc(OP_READ, 64'h00), config_desc(OP_READ, 64'h01));
    wait_inputs_idle();
    wait_report_idle();

    // every slice status after traffic to every slice
    note("status of every slice after mixed traffic");
    auto_mask = 8'hFF;
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();
    auto_mode[0] = AUTO_MIX;
    auto_mode[1] = AUTO_MIX;
    wait_cycles(300);
    stop_traffic();
    for (int address = 8'h10; address < 8'h20; address++) begin
      read_register(address % 2, 8'(address));
    end
    wait_inputs_idle();
    end_interval();
    push_pair(config_desc(OP_READ, 64'h04), config_desc(OP_READ, 64'h05));
    wait_inputs_idle();
    wait_report_idle();
    note("replies and drains checked");
  endtask

  // drain under back-pressure, descriptors in flight at the end, the timer
  task automatic run_drain();
    flow_t flow;
    cycle_limit = 60000;
    start_design();
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();

    note("mixed traffic on every slice");
    auto_mask = 8'hFF;
    auto_mode[0] = AUTO_MIX;
    auto_mode[1] = AUTO_MIX;
    wait_cycles(1200);
    auto_mode[0] = AUTO_NONE;
    auto_mode[1] = AUTO_NONE;

    // both inputs carry packets to every slice up to the cycle before the end
    note("packets to every slice in the cycles before End interval");
    for (int step = 0; step < 8; step++) begin
      push_pair(packet_desc(random_flow(step, 16'd300, 8'h00)),
                packet_desc(random_flow((step + 4) % 8, 16'd400, 8'h20)));
    end
    for (int step = 0; step < 8; step++) begin
      flow = recent_flows[$urandom_range(recent_flows.size() - 1)];
      push_pair(packet_desc(flow), packet_desc(churn_flow(8'(1 << step))));
    end
    push_pair(config_desc(OP_END, 64'd0), packet_desc(random_flow(3, 16'd500, 8'h00)));

    // read INTERVALS and a status of slice 3 right behind the End
    push_pair(config_desc(OP_READ, 64'h04), config_desc(OP_READ, 64'h13));
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_inputs_idle();
    wait_cycles(400);
    ready_mode = READY_HOLD;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_report_idle(30000);
    note("drain under back-pressure checked");
    ready_mode = READY_ALWAYS;
    wait_ready(600);

    // interval timer with idle inputs around its expiry
    note("interval timer of 2500 cycles");
    push(0, config_desc(OP_INTERVAL, 64'd2500));
    wait_inputs_idle();
    auto_mode[0] = AUTO_MIX;
    auto_mode[1] = AUTO_MIX;
    wait_cycles(1800);
    stop_traffic();
    timer_armed = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_report_idle(8000);
    ready_mode = READY_ALWAYS;
    wait_ready(600);
    push(0, config_desc(OP_INTERVAL, 64'd0));
    push(1, config_desc(OP_READ, 64'h03));
    wait_inputs_idle();
    wait_report_idle();
    note("timer drain checked, timer off");

    // one more interval, ended by hand
    auto_mode[0] = AUTO_MIX;
    wait_cycles(200);
    stop_traffic();
    end_interval();
  endtask

  // core reset and TAP reset, each alone, in mid-traffic
  task automatic run_reset();
    longint released;
    longint first_ready;
    logic [DR_BITS-1:0] status;
    flow_t first_flows [2];
    cycle_limit = 60000;
    start_design();
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();

    // fill every heap
    note("churn until every heap is full");
    auto_mask = 8'hFF;
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    for (int wait_count = 0; wait_count < 100; wait_count++) begin
      bit full;
      wait_cycles(100);
      full = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        full &= model.heap_full(slice);
      end
      if (full) begin
        break;
      end
    end
    wait_cycles(100);
    note("every heap full; core reset with traffic running");

    // core reset alone, then descriptors waiting as ready rises
    apply_core_reset(16);
    released = cycle;
    first_flows[0] = random_flow(0, 16'd1500, 8'h00);
    first_flows[1] = random_flow(6, 16'd64, 8'h00);
    push(0, packet_desc(first_flows[0]));
    push(1, packet_desc(first_flows[1]));
    wait_inputs_idle(1000);
    first_ready = ready_rise_cycle;
    note($sformatf("ready rose %0d cycles after rst_n; desc0 taken at %0d, desc1 at %0d",
                   first_ready - released, accept_cycle[0] - released, accept_cycle[1] - released));
    $display("FIGURE reset_to_ready_cycles %0d", first_ready - released);
    if (first_ready - released < 250 || first_ready - released > 262) begin
      fail($sformatf("ready rose %0d cycles after rst_n, not 256", first_ready - released));
    end
    if (accept_cycle[0] != first_ready) begin
      fail("the descriptor waiting on desc0 was not taken in the first ready cycle");
    end

    // TAP reset alone with traffic running
    note("TAP reset alone with traffic running");
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    wait_cycles(400);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    wait_cycles(400);
    stop_traffic();
    wait_cycles(300);

    // TAP reset in mid-BIST, with traffic waiting
    note("TAP reset in mid-BIST");
    tap_reset();
    run_mbist_all(1'b1);
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    wait_cycles(1000);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    note("TAP reset during MBIST");
    wait_cycles(600);
    stop_traffic();

    // a run cut short leaves no result
    wait_cycles(200);
    tap_reset();
    set_all_wir(WS_MBIST);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.clear_slice(slice);
    end
    source.restart();
    tap_ir(IR_WDR);
    tap_dr('0, 4 * SLICES, status);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (status[4 * slice + 1 +: 3] !== 3'b000) begin
        fail($sformatf("slice %0d: MBIST register reads %b after a run cut short", slice, status[4 * slice +: 4]));
      end
    end
    set_all_wir(WS_BYPASS);
    note("no MBIST result left after the TAP reset");
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    wait_cycles(300);
    stop_traffic();
    end_interval();
    note("drain after both resets checked");
  endtask

  // TAP, wrappers and MBIST
  task automatic run_tap();
    logic [DR_BITS-1:0] seen;
    logic [2:0] instructions [SLICES];
    logic [2:0] captured_wir [SLICES];
    logic [2:0] next_instructions [SLICES];
    logic [2:0] neighbour_codes [3] = '{3'b011, 3'b101, 3'b110};
    logic [3:0] captured_ir;
    logic [159:0] record;
    int length;
    bit found;
    cycle_limit = 80000;
    start_design();

    // IDCODE after reset, then by instruction
    tap_moves(8'b0000_0000, 1);
    tap_dr('0, 32, seen);
    if (seen[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after reset reads %h", seen[31:0]));
    end
    tap_ir(IR_IDCODE);
    tap_dr('0, 32, seen);
    if (seen[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h", seen[31:0]));
    end else begin
      note($sformatf("IDCODE %h", seen[31:0]));
    end

    // IR capture
    tap_ir_capture(IR_BYPASS, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("Capture-IR loads %b, not 0001", captured_ir));
    end

    // Pause in the middle of an IR scan that loads IDCODE, then read IDCODE
    // through a DR scan paused after 13 bits
    tap_ir_paused(IR_IDCODE, 2, captured_ir);
    tap_dr_paused('0, 32, 13, seen);
    if (captured_ir !== 4'b0001 || seen[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("paused scans: Capture-IR loads %b, IDCODE reads %h", captured_ir, seen[31:0]));
    end

    // Update-IR through Exit1, Pause and Exit2 without a shift loads the
    // captured 0001, which is IDCODE. The same walk through the DR states
    // changes nothing.
    tap_ir(IR_BYPASS);
    tap_moves(8'b0000_1011, 4);
    tap_moves(8'b0000_1100, 4);
    tap_moves(8'b0000_0000, 1);
    tap_moves(8'b0000_0101, 3);
    tap_moves(8'b0000_1100, 4);
    tap_moves(8'b0000_0000, 1);
    tap_dr('0, 32, seen);
    if (seen[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("Update-IR without a shift leaves IDCODE reading %h", seen[31:0]));
    end
    note("paused and empty scans checked");

    // WIR read-back, every code but WS_MBIST and WS_SAMPLE
    for (int slice = 0; slice < SLICES; slice++) begin
      instructions[slice] = (slice % 6 == 0) ? WS_BYPASS : 3'(slice % 6 + 2);
    end
    set_wir(instructions);
    scan_wir(instructions, captured_wir);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (captured_wir[slice] !== instructions[slice]) begin
        fail($sformatf("WIR of slice %0d reads back %b, not %b", slice, captured_wir[slice], instructions[slice]));
      end
    end
    tap_ir(IR_WDR);
    chain_length(length);
    if (length != SLICES) begin
      fail($sformatf("chain under unused WIR codes is %0d long, not %0d", length, SLICES));
    end

    // the unused codes one bit away from WS_MBIST or WS_SAMPLE, on every slice
    foreach (neighbour_codes[round]) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        next_instructions[slice] = neighbour_codes[round];
      end
      scan_wir(next_instructions, captured_wir);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (captured_wir[slice] !== instructions[slice]) begin
          fail($sformatf("WIR of slice %0d reads back %b, not %b", slice, captured_wir[slice], instructions[slice]));
        end
      end
      instructions = next_instructions;
      tap_ir(IR_WDR);
      chain_length(length);
      if (length != SLICES) begin
        fail($sformatf("chain with every WIR at %b is %0d long, not %0d", neighbour_codes[round], length, SLICES));
      end
    end
    note("unused WIR codes select the bypass register on every slice");

    // chain lengths
    tap_ir(IR_BYPASS);
    chain_length(length);
    note($sformatf("BYPASS length %0d", length));
    if (length != 1) begin
      fail($sformatf("BYPASS length %0d, not 1", length));
    end
    tap_ir(4'b0111);
    chain_length(length);
    if (length != 1) begin
      fail($sformatf("unused instruction length %0d, not 1", length));
    end
    set_all_wir(WS_BYPASS);
    tap_ir(IR_WDR);
    chain_length(length);
    note($sformatf("WS_BYPASS chain length %0d", length));
    if (length != SLICES) begin
      fail($sformatf("WS_BYPASS chain length %0d, not %0d", length, SLICES));
    end

    // MBIST of every slice
    run_mbist_all(1'b0);

    // fill slice 0, then hold the drain to sample its ports
    note("fill slice 0, end the interval, stall the report output");
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();
    auto_mask = 8'h01;
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    wait_cycles(700);
    stop_traffic();
    note($sformatf("slice 0 holds %0d flows", model.flows_in_heap(0)));
    ready_mode = READY_HOLD;
    push(0, config_desc(OP_END, 64'd0));
    wait_inputs_idle();
    wait_cycles(400);

    // sample slice 0's boundary while its output is stalled
    for (int slice = 0; slice < SLICES; slice++) begin
      instructions[slice] = WS_BYPASS;
    end
    instructions[0] = WS_SAMPLE;
    set_wir(instructions);
    tap_ir(IR_WDR);
    tap_dr('0, WBR_BITS, seen);
    record = seen[345:186];
    note($sformatf("WBR: lane valid %b %b, credits %b %b, out_valid %b, out_last %b, out_data %s",
                   seen[0], seen[91], seen[183], seen[184], seen[185], seen[346],
                   describe({4'h1, 92'd0, record}, 1'b0)));
    found = 1'b0;
    foreach (model.drain_beats[index]) begin
      if (model.drain_beats[index].slice == 0 && model.drain_beats[index].data[159:0] === record) begin
        found = 1'b1;
      end
    end
    if (seen[0] !== 1'b0 || seen[91] !== 1'b0 || seen[183] !== 1'b0 || seen[184] !== 1'b0) begin
      fail("WBR: lane valid or credit high while the inputs are held");
    end
    if (seen[185] !== 1'b1 || seen[346] !== 1'b0 || !found) begin
      fail("WBR: slice 0's stalled output is not one of its flow records");
    end
    set_all_wir(WS_BYPASS);
    ready_mode = READY_ALWAYS;
    wait_report_idle();
    wait_ready(600);
    note("drain after the sample checked");

    // traffic after MBIST on every slice
    auto_mask = 8'hFF;
    auto_mode[0] = AUTO_MIX;
    auto_mode[1] = AUTO_MIX;
    wait_cycles(600);
    stop_traffic();
    end_interval();
  endtask

  // directed hazard cases
  task automatic run_cases();
    flow_t slot0_flow;
    flow_t flow;
    flow_t other;
    flow_t set_flows [5];
    logic [63:0] print;
    logic [63:0] other_print;
    logic [45:0] root;
    logic [63:0] root_print;
    logic [35:0] first_rank;
    logic [35:0] second_rank;
    flow_t root_flow;
    int target;
    int shared;
    int fillers;
    int full_set;
    logic [23:0] space_before;
    cycle_limit = 60000;
    start_design();
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();

    // a flow in slot 0 during the first fill
    note("flow in slot 0 of slice 0, then the first fill");
    slot0_flow = flow_in_set(0, 9'd0, 16'd65535, 8'hE0);
    push(0, packet_desc(slot0_flow));
    wait_inputs_idle();
    if (model.slot_of(print_of_flow(slot0_flow)) != 0) begin
      fail("slot 0 flow not in slot 0 in the model");
    end

    // one new flow on both inputs in one cycle, into each slice
    note("one new flow on both inputs in one cycle, 1500 and 64 bytes, every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      flow = random_flow(slice, 16'd1500, 8'h00);
      other = flow;
      other.bytes = 16'd64;
      push_pair(packet_desc(flow), packet_desc(other));
    end
    wait_inputs_idle();

    // a full set in slice 4
    note("full set in slice 4: space refusals and signatures");
    set_flows[0] = flow_in_set(4, 9'd77, 16'd200, 8'h00);
    for (int index = 1; index < 5; index++) begin
      set_flows[index] = flow_in_set(4, 9'd77, 16'(200 + index), 8'h00);
    end
    push(0, packet_desc(set_flows[0]));
    push(0, packet_desc(set_flows[1]));
    wait_inputs_idle();
    for (int count = 0; count < 12; count++) begin
      push(count % 2, packet_desc(set_flows[2]));
    end
    wait_inputs_idle();
    if (model.space_flows[4] != 24'd1 || model.space_packets[4] != 24'd12) begin
      fail($sformatf("the refused flow did not count once as a flow in the model: %0d flows, %0d packets, %0d updates, %0d admitted", model.space_flows[4], model.space_packets[4], model.updates[4], model.admissions[4]));
    end
    push(1, packet_desc(set_flows[3]));
    push(1, packet_desc(set_flows[2]));
    push(0, packet_desc(set_flows[4]));
    push(0, packet_desc(set_flows[0]));
    wait_inputs_idle();
    note($sformatf("slice 4: space flows %0d, packets %0d", model.space_flows[4], model.space_packets[4]));

    // fill slices 0 to 3
    note("fill slices 0 to 3");
    auto_mask = 8'h0F;
    auto_mode[0] = AUTO_CHURN;
    auto_mode[1] = AUTO_CHURN;
    for (int wait_count = 0; wait_count < 60; wait_count++) begin
      wait_cycles(100);
      if (model.heap_full(0) && model.heap_full(1) && model.heap_full(2) && model.heap_full(3)) begin
        break;
      end
    end
    stop_traffic();
    push(1, packet_desc(slot0_flow));
    push(1, packet_desc(slot0_flow));
    wait_inputs_idle();
    wait_cycles(100);

    // a root flow updated while it is evicted, its slot taken at once
    note("root flow of slice 1 updated while a newcomer evicts it");
    for (int attempt = 0; attempt < 100; attempt++) begin
      root = model.heap[1][0];
      root_print = model.print_in_slot(1, root[9:0]);
      if (known_flows.exists(root_print) && (root[9] == 1'b0 || model.valid[1][{~root[9], root[8:0]}])) begin
        break;
      end
      push(0, packet_desc(churn_flow(8'h02)));
      wait_inputs_idle();
    end
    root_flow = known_flows[root_print];
    do begin
      flow = churn_flow(8'h02);
      print = print_of_flow(flow);
    end while (print[8:0] == root[8:0] || model.set_full(1, print[8:0]));
    other = flow_in_set(1, root[8:0], 16'd65535, 8'hE0);
    for (int count = 0; count < 24; count++) begin
      root_flow.bytes = 16'(100 + count);
      push(0, packet_desc(root_flow));
    end
    push_gap(1, 3);
    push(1, packet_desc(flow));
    push_gap(1, 2);
    push(1, packet_desc(other));
    wait_inputs_idle();
    if (model.slot_of(print_of_flow(other)) != int'(root[9:0])) begin
      fail("the newcomer did not take the evicted root's slot in the model");
    end
    wait_cycles(100);

    // back-to-back replace-root operations along one path
    note("back-to-back replace-root operations on one heap path in slice 2");
    target = 7;
    fillers = 0;
    while (target <= 8 && fillers < 1500) begin
      flow = churn_flow(8'h04);
      other = churn_flow(8'h04);
      print = print_of_flow(flow);
      other_print = print_of_flow(other);
      first_rank = rank_of(print, flow.bytes, model.weight_of(flow.traffic_class));
      second_rank = rank_of(other_print, other.bytes, model.weight_of(other.traffic_class));
      shared = model.shared_levels(2, first_rank, second_rank);
      if (shared >= target && print[8:0] != other_print[8:0]
          && !model.set_full(2, print[8:0]) && !model.set_full(2, other_print[8:0])) begin
        wait_cycles(60);
        push(0, packet_desc(flow));
        push(0, packet_desc(other));
        wait_inputs_idle();
        note($sformatf("two newcomers share the path down to level %0d after %0d fillers", shared - 1, fillers));
        target++;
      end else begin
        push(0, packet_desc(flow));
        wait_inputs_idle();
        fillers++;
      end
    end
    if (target <= 8) begin
      fail($sformatf("no back-to-back pair shared the path down to level %0d", target - 1));
    end
    wait_cycles(100);

    // refused by rank, then a packet right behind it beats the root
    note("first packet refused by rank, the next beats the root, gaps 0 to 6");
    for (int gap = 0; gap <= 6; gap++) begin
      do begin
        flow = random_flow(3, 16'd1, 8'h00);
        print = print_of_flow(flow);
      end while (model.set_full(3, print[8:0])
                 || rank_of(print, 16'd1, model.weight_of(8'h00)) < model.root_rank(3));
      other = flow;
      other.bytes = 16'd65535;
      other.traffic_class = 8'hE0;
      if (gap == 0) begin
        push_pair(packet_desc(flow), packet_desc(other));
      end else begin
        push(0, packet_desc(flow));
        push_gap(0, gap - 1);
        push(0, packet_desc(other));
      end
      wait_inputs_idle();
      if (model.slot_of(print) < 0) begin
        fail($sformatf("gap %0d: the second packet was not admitted in the model", gap));
      end
      wait_cycles(40);
    end

    // the same pair into a full set: refused by rank, then refused for space
    note("first packet refused by rank, the second refused for space, in one operation");
    full_set = -1;
    for (int set = 0; set < 512 && full_set < 0; set++) begin
      if (model.set_full(3, 9'(set))) begin
        full_set = set;
      end
    end
    if (full_set < 0) begin
      fail("slice 3 has no full set in the model");
    end else begin
      do begin
        flow = flow_in_set(3, 9'(full_set), 16'd1, 8'h00);
        print = print_of_flow(flow);
      end while (rank_of(print, 16'd1, model.weight_of(8'h00)) < model.root_rank(3));
      other = flow;
      other.bytes = 16'd65535;
      other.traffic_class = 8'hE0;
      space_before = model.space_packets[3];
      push_pair(packet_desc(flow), packet_desc(other));
      wait_inputs_idle();
      if (model.space_packets[3] - space_before != 24'd1) begin
        fail("the second packet was not refused for space in the model");
      end
    end

    end_interval();
    note("drain of every case checked");

    run_space_signatures();
  endtask

  // Space signatures

  // status beats of each slice as the report output takes them
  logic [255:0] status_seen [SLICES][2];

  always @(posedge clk) begin
    if (rst_n && reset_done && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      if (rpt_tdata[255:252] == BEAT_STATUS0) begin
        status_seen[rpt_tdata[250:248]][0] = rpt_tdata;
      end
      if (rpt_tdata[255:252] == BEAT_STATUS1) begin
        status_seen[rpt_tdata[250:248]][1] = rpt_tdata;
      end
    end
  end

  // A newcomer to a full set, of a fingerprint that shares f[60:50] with the
  // other newcomers and differs from them in the signature bits f[28:18]
  function automatic flow_t space_newcomer(int slice, logic [8:0] set, logic [10:0] signature_bits);
    flow_t flow;
    logic [20:0] dividend_low;
    dividend_low = {1'b1, 20'($urandom)};
    flow.key = key_of_print({3'(slice), 11'd0, dividend_low, signature_bits, 9'($urandom), set});
    flow.bytes = 16'd0;
    flow.traffic_class = 8'h00;
    return flow;
  endfunction

  // Three newcomers refused for space in one full set of every slice, each
  // counted as a flow, and two of them again, counted as packets only. The
  // newcomers have f[60:50] = 0, as nearly every flow refused under a full
  // heap does. Their signatures go to ways 0, 1 and 0, so the third replaces
  // the first.
  task automatic run_space_signatures();
    logic [10:0] signature_bits [3] = '{11'h2A4, 11'h153, 11'h5C8};
    logic [15:0] packet_bytes [5] = '{16'd1000, 16'd1100, 16'd1200, 16'd1300, 16'd1400};
    flow_t admitted [SLICES][2];
    flow_t newcomers [SLICES][3];
    flow_t flow;
    flow_t repeated;
    logic [8:0] sets [SLICES];
    logic [159:0] record;
    logic [255:0] expected [2];
    logic [39:0] expected_bytes;
    int wrong_slices;
    int first_wrong;
    int wrong_records;

    // fill both ways of one set in every slice
    note("space signatures: both ways of one set filled in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      sets[slice] = 9'($urandom);
      for (int way = 0; way < 2; way++) begin
        admitted[slice][way] = flow_with_print(slice, {1'b1, 31'($urandom)}, sets[slice], 16'(800 + way), 8'h00);
        push(slice % 2, packet_desc(admitted[slice][way]));
      end
    end
    wait_inputs_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!model.set_full(slice, sets[slice]) || model.admissions[slice] != 24'd2) begin
        fail($sformatf("slice %0d: set %0d not full of two admitted flows in the model", slice, sets[slice]));
      end
    end

    // The heaps hold two flows each, so every root is empty and every
    // newcomer ranks below it.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 3; index++) begin
        newcomers[slice][index] = space_newcomer(slice, sets[slice], signature_bits[index]);
        if (rank_of(print_of_flow(newcomers[slice][index]), packet_bytes[index], model.weight_of(8'h00)) >= model.root_rank(slice)) begin
          fail($sformatf("slice %0d: newcomer %0d does not rank below the root", slice, index));
        end
      end
    end

    // first and second newcomer, both again in one cycle, then the third
    note("space signatures: three newcomers with equal f[60:50], two of them twice, into each full set");
    for (int slice = 0; slice < SLICES; slice++) begin
      flow = newcomers[slice][0];
      flow.bytes = packet_bytes[0];
      push(0, packet_desc(flow));
      flow = newcomers[slice][1];
      flow.bytes = packet_bytes[1];
      push(0, packet_desc(flow));
      flow = newcomers[slice][0];
      flow.bytes = packet_bytes[2];
      repeated = newcomers[slice][1];
      repeated.bytes = packet_bytes[3];
      push_pair(packet_desc(flow), packet_desc(repeated));
      flow = newcomers[slice][2];
      flow.bytes = packet_bytes[4];
      push(1, packet_desc(flow));
    end
    wait_inputs_idle();

    // expected status records: 2 admissions, 3 flows, 5 packets and their bytes refused for space
    expected_bytes = '0;
    foreach (packet_bytes[index]) begin
      expected_bytes += 40'(packet_bytes[index]);
    end

    // hold the model to the expected counts
    wrong_slices = 0;
    first_wrong = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (model.space_flows[slice] != 24'd3 || model.space_packets[slice] != 24'd5
          || model.space_bytes[slice] != expected_bytes || model.admissions[slice] != 24'd2
          || model.refused_by_rank[slice] != 24'd0) begin
        wrong_slices++;
        if (first_wrong < 0) begin
          first_wrong = slice;
        end
      end
    end
    if (wrong_slices > 0) begin
      fail($sformatf("space signatures in the model, slice %0d: %0d flows, %0d packets, %0d bytes refused for space, %0d admitted, expected 3, 5, %0d and 2 (%0d slices differ)",
                     first_wrong, model.space_flows[first_wrong], model.space_packets[first_wrong],
                     model.space_bytes[first_wrong], model.admissions[first_wrong], expected_bytes, wrong_slices));
    end

    // read both status records of every slice and hold them to the expected counts
    for (int slice = 0; slice < SLICES; slice++) begin
      status_seen[slice][0] = '0;
      status_seen[slice][1] = '0;
      read_register(slice % 2, 8'(8'h10 + slice));
      read_register(slice % 2, 8'(8'h18 + slice));
    end
    wait_inputs_idle();
    wait_report_idle();
    wait_cycles(2);
    wrong_records = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      record = '0;
      record[35:0] = RANK_EMPTY;
      record[59:36] = 24'd2;
      record[159:156] = BEAT_STATUS0;
      expected[0] = slice_beat(BEAT_STATUS0, slice, record);
      record = '0;
      record[23:0] = 24'd3;
      record[47:24] = 24'd5;
      record[87:48] = expected_bytes;
      record[159:156] = BEAT_STATUS1;
      expected[1] = slice_beat(BEAT_STATUS1, slice, record);
      for (int index = 1; index >= 0; index--) begin
        if (status_seen[slice][index] !== expected[index]) begin
          wrong_records++;
          if (wrong_records <= 2) begin
            fail($sformatf("space signatures, slice %0d: received %s; expected %s", slice,
                           describe(status_seen[slice][index], 1'b0), describe(expected[index], 1'b0)));
          end
        end
      end
    end
    if (wrong_records == 0) begin
      note($sformatf("space signatures: every slice reports 3 flows, 5 packets and %0d bytes refused for space",
                     expected_bytes));
    end else begin
      note($sformatf("space signatures: %0d status records differ from the expected counts", wrong_records));
    end

    end_interval();
    note("drain after the space signatures checked");
  endtask

  // Rank cases

  // class 0 weighs 1 and class 1 weighs 255; the rest as in WEIGHTS_POWERS
  localparam logic [63:0] WEIGHTS_RANK = 64'h8040_2010_0804_FF01;

  // A hash word and a byte count, at weight 255, whose quotient stands just
  // below a step of the mantissa: the bit pair m[low+1:low] holds pair and
  // the rest falls short of carrying into it by one or two parts in the
  // divisor. The divisor is odd, so the shortfall must be 2 for an odd pair.
  function automatic bit near_step(int low, logic [1:0] pair, output logic [31:0] hash_word,
                                   output logic [15:0] bytes);
    longint divisor;
    longint dividend;
    longint inverse;
    longint shortfall;
    logic [63:0] quotient;
    int scale;
    int shift;
    shortfall = pair[0] ? 2 : 1;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      bytes = 16'($urandom_range(8224, 1029)) | 16'd1;
      divisor = longint'(bytes) * 255;
      dividend = longint'({1'b1, 31'($urandom)});

      // scale the quotient to 31 bits, its leading one and m
      scale = 30;
      while (((dividend << scale) / divisor) >= (64'sd1 << 31)) begin
        scale--;
      end
      shift = scale - low;
      if (shift < 1) begin
        continue;
      end

      // choose the dividend with dividend * 2**shift = -shortfall modulo the divisor
      inverse = 1;
      repeat (shift) begin
        inverse = inverse[0] ? (inverse + divisor) >>> 1 : inverse >>> 1;
      end
      dividend = dividend - dividend % divisor + (divisor - (shortfall * inverse) % divisor);
      if (dividend >= (64'sd1 << 32)) begin
        dividend -= divisor;
      end
      quotient = 64'((dividend << scale) / divisor);
      if (dividend < (64'sd1 << 31) || quotient < (64'd1 << 30) || quotient >= (64'd1 << 31)) begin
        continue;
      end
      if (quotient[low +: 2] != pair || (dividend << shift) % divisor != divisor - shortfall) begin
        continue;
      end
      hash_word = 32'(dividend);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // a hash word over a power of two whose quotient is exact, with m[low+1:low] = pair
  function automatic logic [31:0] exact_power(int low, logic [1:0] pair);
    logic [31:0] hash_word;
    hash_word = {1'b1, 31'($urandom)};
    hash_word[low + 2 -: 2] = pair;
    hash_word = hash_word & ~((32'd1 << (low + 1)) - 32'd1);
    return hash_word;
  endfunction

  // a hash word that three divides into an exact quotient of 31 bits, with m[low+1:low] = pair
  function automatic logic [31:0] exact_three(int low, logic [1:0] pair);
    logic [31:0] quotient;
    quotient = {2'b01, 30'($urandom)};
    quotient[low + 1 -: 2] = pair;
    quotient = quotient & ~((32'd1 << low) - 32'd1);
    if (quotient > 32'd1_431_655_764) begin
      quotient[29:28] = 2'b00;
    end
    return quotient * 32'd3;
  endfunction

  // rank of a flow under the model's weights
  function automatic logic [35:0] rank_of_flow(flow_t flow);
    return rank_of(print_of_flow(flow), flow.bytes, model.weight_of(flow.traffic_class));
  endfunction

  // ranks at the edges of truncation, then every slot retired in turn
  task automatic run_rank();
    flow_t first_tier [SLICES][511];
    flow_t second_tier [SLICES][511];
    flow_t newcomer;
    flow_t cases [$];
    flow_t flow;
    logic [31:0] hash_word;
    logic [15:0] bytes;
    logic [35:0] last_rank;
    logic [23:0] refused_before;
    int records [SLICES];
    int low;
    int pair;
    cycle_limit = 40000;
    start_design();
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_RANK));
    wait_inputs_idle();

    // Fill way 0 of sets 0 to 510 in every slice, with ranks that fall
    // with the set, so that the roots come out in set order.
    note("fill way 0 of sets 0 to 510 in every slice");
    for (int set = 0; set < 511; set++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        hash_word = 32'hFFFF_F000 - 32'(set) * 32'h0040_0000 - 32'($urandom_range(32'h1F_FFFF));
        first_tier[slice][set] = flow_with_print(slice, hash_word, 9'(set), 16'd65535, 8'h20);
        push(slice % 2, packet_desc(first_tier[slice][set]));
      end
    end
    wait_inputs_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!model.heap_full(slice) || model.threshold[slice] != RANK_EMPTY
          || model.root_rank(slice) != rank_of_flow(first_tier[slice][0])) begin
        fail($sformatf("slice %0d is not full with the flow of set 0 at the root in the model", slice));
      end
    end

    // Newcomers refused by rank, in falling rank, each followed by a read of
    // status record 0, so that the threshold shows every one of their ranks
    // in full. Their quotients are exact or stand just short of a step.
    note("ranks at the edges of truncation, refused, with the threshold read after each");
    for (low = 0; low <= 10; low += 2) begin
      if (low == 6 || low == 8) begin
        continue;
      end
      for (pair = 0; pair < 3; pair++) begin
        for (int copy = 0; copy < 3; copy++) begin
          if (!near_step(low, 2'(pair), hash_word, bytes)) begin
            fail($sformatf("no quotient found just below a step at bit %0d", low));
          end
          cases.push_back(flow_with_print(0, hash_word, 9'($urandom), bytes, 8'h20));
        end
      end
    end
    cases.push_back(flow_with_print(0, exact_power(0, 2'd3), 9'($urandom), 16'd4, 8'h00));
    cases.push_back(flow_with_print(0, exact_power(0, 2'd2), 9'($urandom), 16'd32, 8'h00));
    cases.push_back(flow_with_print(0, exact_power(0, 2'd1), 9'($urandom), 16'd512, 8'h00));
    cases.push_back(flow_with_print(0, exact_power(2, 2'd3), 9'($urandom), 16'd8192, 8'h00));
    cases.push_back(flow_with_print(0, exact_power(4, 2'd3), 9'($urandom), 16'd2, 8'h00));
    cases.push_back(flow_with_print(0, exact_three(0, 2'd3), 9'($urandom), 16'd3, 8'h00));
    cases.push_back(flow_with_print(0, exact_three(2, 2'd3), 9'($urandom), 16'd3, 8'h00));
    cases.push_back(flow_with_print(0, exact_three(0, 2'd1), 9'($urandom), 16'd3, 8'h00));

    // order the cases by falling rank
    for (int first = 0; first < cases.size(); first++) begin
      for (int later = first + 1; later < cases.size(); later++) begin
        if (rank_of_flow(cases[later]) > rank_of_flow(cases[first])) begin
          flow = cases[first];
          cases[first] = cases[later];
          cases[later] = flow;
        end
      end
    end
    refused_before = model.refused_by_rank[0];
    last_rank = model.threshold[0];
    foreach (cases[index]) begin
      if (rank_of_flow(cases[index]) >= last_rank || rank_of_flow(cases[index]) <= model.root_rank(0)) begin
        continue;
      end
      last_rank = rank_of_flow(cases[index]);
      push_pair(packet_desc(cases[index]), config_desc(OP_READ, 64'h10));
    end
    wait_inputs_idle();
    note($sformatf("%0d rank cases refused, threshold now %h", model.refused_by_rank[0] - refused_before,
                   model.threshold[0]));
    if (model.refused_by_rank[0] - refused_before < 24'd40) begin
      fail("fewer than 40 rank cases were refused by rank in the model");
    end
    wait_report_idle();

    // Update each root flow while it is the root, then evict it with a
    // newcomer into way 1 of the same set. A packet of the evicted flow right
    // behind the newcomer misses and is refused by rank. Then do the same to
    // the newcomers, with flows into the freed way 0, so that every slot but
    // the two of set 511 is retired once.
    note("every way-0 root updated, evicted and missed, in every slice");
    for (int set = 0; set < 511; set++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        flow = first_tier[slice][set];
        flow.bytes = 16'(64 + set);
        push(slice % 2, packet_desc(flow));
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        second_tier[slice][set] = flow_with_print(slice, 32'h00FF_C000 - 32'(set) * 32'h4000, 9'(set),
                                                  16'd65535, 8'h20);
        push_pair(packet_desc(second_tier[slice][set]), packet_desc(first_tier[slice][set]));
      end
    end
    wait_inputs_idle();
    note("every way-1 root updated, evicted and missed, in every slice");
    for (int set = 0; set < 511; set++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        flow = second_tier[slice][set];
        flow.bytes = 16'(64 + set);
        push(slice % 2, packet_desc(flow));
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        hash_word = set == 510 ? 32'd0 : 32'h0000_FFC0 - 32'(set) * 32'd64;
        newcomer = flow_with_print(slice, hash_word, 9'(set), 16'd65535, 8'h20);
        push_pair(packet_desc(newcomer), packet_desc(second_tier[slice][set]));
      end
    end
    wait_inputs_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (model.admissions[slice] != 24'd1533 || model.updates[slice] != 24'd1022
          || model.refused_by_rank[slice] < 24'd1022 || model.space_flows[slice] != 24'd0) begin
        fail($sformatf("slice %0d: the retirements did not reach the intended counts in the model", slice));
      end
    end

    // Drain the full slices into a report output that is ready 60% of
    // cycles, and hold it once in each slice's drain with 10 to 17 of its
    // records still to come, so that some walk ends on a full record buffer.
    for (int slice = 0; slice < SLICES; slice++) begin
      records[slice] = model.flows_in_heap(slice);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    push(0, config_desc(OP_END, 64'd0));
    wait_inputs_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int wait_count = 0; wait_count < 8000; wait_count++) begin
        if (drain_ranks[slice].size() >= records[slice] - (10 + slice)) begin
          break;
        end
        @(posedge clk);
      end
      ready_mode = READY_HOLD;
      wait_cycles(80);
      ready_mode = READY_RANDOM;
    end
    wait_report_idle(30000);
    ready_mode = READY_ALWAYS;
    wait_ready(600);
    note("drain of every slice checked");
  endtask

  // MBIST timing

  // Start a run on every slice and capture the MBIST registers with the
  // rising edge capture_edge after the update edge. The edge two before it,
  // which samples done into the synchronizer, comes stretch_ns late.
  task automatic mbist_timing(int capture_edge, int stretch_ns, bit second_start);
    logic [DR_BITS-1:0] start;
    logic [DR_BITS-1:0] status;
    logic unused;
    realtime update_ns;
    realtime sample_ns;
    realtime first_clk_ns;
    realtime done_early_ns;
    realtime done_late_ns;
    longint update_rises;
    bit expect_done;
    string expectation;

    start = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      start[4 * slice] = 1'b1;
    end
    tap_dr(start, 4 * SLICES, status);
    update_ns = tck_fall_ns;
    update_rises = tck_rises_at_fall;

    // a start during the run is ignored
    if (second_start) begin
      tap_dr(start, 4 * SLICES, status);
    end

    // idle, then Select-DR on the sampling edge, Capture-DR, Shift-DR
    while (tck_rises - update_rises < capture_edge - 3) begin
      tap_moves(8'b0000_0000, 1);
    end
    tck_stretch_ns = real'(stretch_ns);
    tap_step(1'b1, 1'b0, unused);
    sample_ns = tck_rise_ns;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (tck_rises - update_rises != capture_edge) begin
      fail($sformatf("bench: capture on edge %0d, not %0d", tck_rises - update_rises, capture_edge));
    end
    tap_shift('0, 4 * SLICES, status);

    // The start arrives on the 3rd or 4th clk edge after the update edge,
    // and done rises 2,565 cycles later.
    first_clk_ns = ($floor(update_ns / period_ns - 0.5) + 1.5) * period_ns;
    done_early_ns = first_clk_ns + (2 + 2565) * period_ns;
    done_late_ns = done_early_ns + period_ns;
    if (sample_ns < done_early_ns) begin
      expect_done = 1'b0;
    end else if (sample_ns > done_late_ns) begin
      expect_done = 1'b1;
    end else begin
      fail($sformatf("bench: sampling edge %.1f ns after the update falls where done may rise", sample_ns - update_ns));
    end
    expectation = expect_done ? "done without fail" : "running";
    note($sformatf("capture on edge %0d, done sampled %.1f ns after the update edge, %s expected",
                   capture_edge, sample_ns - update_ns, expectation));
    for (int slice = 0; slice < SLICES; slice++) begin
      if (status[4 * slice + 1 +: 3] !== (expect_done ? 3'b001 : 3'b100)) begin
        fail($sformatf("slice %0d: MBIST register reads running %b fail %b done %b, expected %s", slice,
                       status[4 * slice + 3], status[4 * slice + 2], status[4 * slice + 1], expectation));
      end
    end

    // let every run end
    while ($realtime < done_late_ns + 20 * period_ns) begin
      @(posedge clk);
    end
  endtask

  // done at its stated edge, a core reset in mid-run, traffic afterwards
  task automatic run_mbist();
    logic [DR_BITS-1:0] start;
    logic [DR_BITS-1:0] status;
    cycle_limit = 60000;
    start_design();

    tap_reset();
    set_all_wir(WS_MBIST);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.clear_slice(slice);
    end
    source.restart();
    tap_ir(IR_WDR);
    wait_cycles(100);
    note("every wrapper in WS_MBIST");

    // done on the 67th edge and not before, and within a cycle of its time
    mbist_timing(66, 0, 1'b0);
    mbist_timing(67, 0, 1'b1);
    mbist_timing(66, 27, 1'b0);
    mbist_timing(66, 29, 1'b0);

    // Descriptors wait in the queues and then in the top while every slice
    // is in mbist, and are taken after the clear that ends it.
    note("traffic while every slice is in mbist, then back to functional mode");
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    auto_mask = 8'hFF;
    auto_mode[0] = AUTO_MIX;
    auto_mode[1] = AUTO_MIX;
    wait_cycles(400);
    if (desc0_ready !== 1'b0 || desc1_ready !== 1'b0) begin
      fail("the inputs still take descriptors with every slice in mbist");
    end
    note($sformatf("inputs stalled after %0d descriptors", accepted_total));
    set_all_wir(WS_BYPASS);
    wait_cycles(300);
    stop_traffic();
    end_interval();

    // An interval that ends while slice 3 in mbist holds all its credits
    // drains only after slice 3 is back in functional mode.
    note("interval ended while slice 3 holds every credit of both lanes");
    set_all_wir(WS_MBIST);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.clear_slice(slice);
    end
    source.restart();
    for (int step = 0; step < 16; step++) begin
      push_pair(packet_desc(random_flow(3, 16'(500 + step), 8'h00)), packet_desc(random_flow(3, 16'(600 + step), 8'h20)));
    end
    push(0, config_desc(OP_END, 64'd0));
    wait_inputs_idle();
    wait_cycles(300);
    set_all_wir(WS_BYPASS);
    wait_report_idle();
    wait_ready(600);

    // core reset in mid-run: the run stops and leaves no result
    note("core reset in mid-run");
    set_all_wir(WS_MBIST);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.clear_slice(slice);
    end
    source.restart();
    tap_ir(IR_WDR);
    start = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      start[4 * slice] = 1'b1;
    end
    tap_dr(start, 4 * SLICES, status);
    wait_cycles(1000);
    apply_core_reset(16);
    wait_ready(600);
    wait_cycles(200);
    tap_dr('0, 4 * SLICES, status);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (status[4 * slice + 1 +: 3] !== 3'b000) begin
        fail($sformatf("slice %0d: MBIST register reads %b after a core reset in mid-run", slice, status[4 * slice +: 4]));
      end
    end

    // a new run after the reset completes
    tap_dr(start, 4 * SLICES, status);
    wait_cycles(2800);
    tap_dr('0, 4 * SLICES, status);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (status[4 * slice + 1 +: 3] !== 3'b001) begin
        fail($sformatf("slice %0d: MBIST register reads %b after a run started behind the core reset", slice,
                       status[4 * slice +: 4]));
      end
    end
    note("new run after the core reset passed");

    // traffic on every slice after leaving mbist
    set_all_wir(WS_BYPASS);
    push(0, config_desc(OP_WEIGHTS, WEIGHTS_POWERS));
    wait_inputs_idle();
    auto_mode[0] = AUTO_MIX;
    auto_mode[1] = AUTO_MIX;
    wait_cycles(600);
    stop_traffic();
    end_interval();
    note("drain after MBIST checked");
  endtask

  // Interval ends against BIST entry and the pair buffer

  // Check the held beats against an expectation without a word. Returns
  // the number of errors, and matched gets the beats taken before the first.
  function automatic int trial_replay(fsr_model expectation, output int matched);
    fsr_model    kept_model;
    longint      kept_beats;
    int          kept_trailers;
    bit          kept_started [SLICES];
    logic [27:0] kept_ranks [SLICES][$];
    int          kept_unordered;
    beat_t       kept_pool [$];

    // keep the checker's own state
    kept_model = model;
    kept_beats = beats_received;
    kept_trailers = trailers_received;
    kept_started = slice_started;
    kept_ranks = drain_ranks;
    kept_unordered = unordered_slice;
    kept_pool = unordered_pool;

    // replay every held beat against a copy
    model = new expectation;
    trial = 1'b1;
    trial_errors = 0;
    trial_messages.delete();
    matched = held_data.size();
    foreach (held_data[index]) begin
      check_beat(held_data[index], held_last[index]);
      if (trial_errors > 0 && matched == held_data.size()) begin
        matched = index;
      end
    end
    if (model.drain_beats.size() != 0 || model.replies.size() != 0) begin
      fail($sformatf("%0d beats and %0d replies never arrived%s", model.drain_beats.size(), model.replies.size(),
                     model.drain_beats.size() > 0 ?
                     $sformatf(", next %s", describe(model.drain_beats[0].data, model.drain_beats[0].last)) : ""));
    end
    trial = 1'b0;

    // put the checker back
    model = kept_model;
    beats_received = kept_beats;
    trailers_received = kept_trailers;
    slice_started = kept_started;
    drain_ranks = kept_ranks;
    unordered_slice = kept_unordered;
    unordered_pool = kept_pool;
    return trial_errors;
  endfunction

  // check the held beats for real once the expectation is settled
  function automatic void release_held();
    holding = 1'b0;
    foreach (held_data[index]) begin
      beat_cycle = held_cycle[index];
      check_beat(held_data[index], held_last[index]);
    end
    held_data.delete();
    held_last.delete();
    held_cycle.delete();
  endfunction

  // flow records of each drain among the held beats
  function automatic string held_drains();
    string text;
    text = "";
    foreach (held_data[index]) begin
      if (held_data[index][255:252] == BEAT_TRAILER) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", held_data[index][95:64])};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // show the first messages of a failed replay
  function automatic void note_trial_messages(string label, string heading);
    note($sformatf("%s: %s", label, heading));
    foreach (trial_messages[index]) begin
      if (index < 4) begin
        note($sformatf("%s:   %s", label, trial_messages[index]));
      end
    end
  endfunction

  // Wait for idle inputs, then for a report output quiet for a while since
  // then, with a trailer held behind the last End interval taken. A drain
  // can pause for a whole walk of an empty slice's heap.
  task automatic wait_held_quiet(string label, int quiet = 600, int limit = 30000);
    longint start;
    longint idle;
    longint last_end;
    int     trailer_index;
    start = cycle;
    wait_inputs_idle(limit);
    idle = cycle;
    last_end = -1;
    foreach (deferred[index]) begin
      if (deferred[index].data[311:296] == 16'd0 && deferred[index].data[319:312] == OP_END) begin
        last_end = deferred[index].cycle;
      end
    end
    forever begin
      trailer_index = -1;
      foreach (held_last[index]) begin
        if (held_last[index]) begin
          trailer_index = index;
        end
      end
      if (trailer_index >= 0 && (last_end < 0 || trailer_index == held_last.size() - 1 && last_held_cycle > last_end)
          && rpt_tvalid !== 1'b1 && cycle - (last_held_cycle > idle ? last_held_cycle : idle) >= quiet) begin
        return;
      end
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: the report output found no rest behind a trailer within %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // Reset the core between cases, so that a failed case leaves nothing
  // behind for the next.
  task automatic begin_case();
    holding = 1'b0;
    deferring = 1'b0;
    window_armed = 1'b0;
    deferred.delete();
    held_data.delete();
    held_last.delete();
    held_cycle.delete();
    unordered_slice = -1;
    unordered_pool.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_ranks[slice].delete();
    end
    ready_mode = READY_ALWAYS;
    apply_core_reset(16);
    wait_ready(400);
  endtask

  // Timer end

  // an End interval, seed write or interval write
  function automatic bit restarts_interval(logic [319:0] data);
    return data[311:296] == 16'd0
           && (data[319:312] == OP_SEED || data[319:312] == OP_INTERVAL || data[319:312] == OP_END);
  endfunction

  // feed the held descriptors, with the timer's end before number cut (none if negative)
  function automatic void feed_with_cut(fsr_model target, int cut);
    foreach (deferred[index]) begin
      if (index == cut) begin
        target.end_interval();
      end
      target.accept(deferred[index].data);
      if (target == model) begin
        remember_end(deferred[index].data, deferred[index].cycle, deferred[index].status_answered);
      end
    end
    if (cut == deferred.size()) begin
      target.end_interval();
    end
  endfunction

  function automatic string cut_text(int cut, int first_restart, longint expiry);
    if (cut < 0) begin
      return $sformatf("no timer end, the descriptor at cycle %0d (%0d from the expiry) ended the interval first",
                       deferred[first_restart].cycle, deferred[first_restart].cycle - expiry);
    end
    if (cut == 0) begin
      return $sformatf("a timer end before cycle %0d (%0d from the expiry)", deferred[0].cycle, deferred[0].cycle - expiry);
    end
    return $sformatf("a timer end after cycle %0d (%0d from the expiry), %0d held descriptors before it",
                     deferred[cut - 1].cycle, deferred[cut - 1].cycle - expiry, cut);
  endfunction

  // Only a descriptor accepted in the 64 cycles up to the expiry may fall
  // on either side of the timer's end. An end or restart cancels the
  // timer's end only if it was accepted by the expiry.
  function automatic bit cut_allowed(int cut, int first_restart, longint expiry);
    if (cut < 0) begin
      return deferred[first_restart].cycle <= expiry;
    end
    foreach (deferred[index]) begin
      if (index < cut && deferred[index].cycle > expiry) begin
        return 1'b0;
      end
      if (index >= cut && deferred[index].cycle < expiry - 64) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Try the timer's end at every boundary between two cycles of the held
  // descriptors, up to the first that ends or restarts the interval, and
  // not at all if that one comes first. The held beats must match one
  // place that leaves free only descriptors taken in the 64 cycles up to
  // the expiry. The expiry is taken as the interval length after the
  // cycle that accepted the interval write, since the write and every
  // later descriptor reach the timer at the spine with the same latency.
  task automatic resolve_timer_end(string label, longint expiry);
    fsr_model expectation;
    string    nearest_messages [$];
    int       first_restart;
    int       chosen;
    int       outside;
    int       nearest;
    int       nearest_matched;
    int       matched;
    int       errors_seen;
    bit       some_restart;

    // find the first restart
    first_restart = deferred.size();
    foreach (deferred[index]) begin
      if (first_restart == deferred.size() && restarts_interval(deferred[index].data)) begin
        first_restart = index;
      end
    end
    some_restart = first_restart < deferred.size();

    // replay the held beats against every place
    chosen = -2;
    outside = -2;
    nearest = -2;
    nearest_matched = -1;
    for (int cut = some_restart ? -1 : 0; cut <= first_restart; cut++) begin
      if (cut > 0 && cut < deferred.size() && deferred[cut - 1].cycle == deferred[cut].cycle) begin
        continue;
      end
      expectation = new snapshot;
      feed_with_cut(expectation, cut);
      errors_seen = trial_replay(expectation, matched);
      if (errors_seen == 0 && cut_allowed(cut, first_restart, expiry)) begin
        if (chosen == -2) begin
          chosen = cut;
        end
      end else if (errors_seen == 0) begin
        if (outside == -2) begin
          outside = cut;
        end
      end else if (matched > nearest_matched) begin
        nearest = cut;
        nearest_matched = matched;
        nearest_messages = trial_messages;
      end
    end
    deferring = 1'b0;

    // take the place found, or report the rule broken
    if (chosen != -2) begin
      note($sformatf("%s: drains of %s flow records, %s", label, held_drains(),
                     cut_text(chosen, first_restart, expiry)));
      feed_with_cut(model, chosen);
      release_held();
      deferred.delete();
      return;
    end
    if (outside != -2) begin
      fail($sformatf("%s: the report shows %s; a descriptor accepted more than 64 cycles before the expiry belongs to the ending interval, one accepted after it to the next",
                     label, cut_text(outside, first_restart, expiry)));
      feed_with_cut(model, outside);
      release_held();
      deferred.delete();
      return;
    end
    fail($sformatf("%s: no timer end between two cycles of the sequence gives the report (drains of %s flow records); the end never falls between desc0 and desc1 of one cycle, nor behind an End, seed or interval write",
                   label, held_drains()));
    trial_messages = nearest_messages;
    if (nearest != -2) begin
      note_trial_messages(label, $sformatf("nearest place, %s, fails after %0d of %0d beats:",
                                           cut_text(nearest, first_restart, expiry), nearest_matched, held_data.size()));
    end
  endtask

  // BIST entry

  // Place an End interval on desc0 so that the port takes it at the last
  // rising clk edge that is lead cycles or more before edge_ns.
  task automatic place_end(realtime edge_ns, int lead);
    realtime accept_ns;
    accept_ns = edge_ns - real'(lead) * period_ns;
    while ($realtime + 2.0 * period_ns <= accept_ns) begin
      @(posedge clk);
    end
    push(0, config_desc(OP_END, 64'd0));
  endtask

  // Load one WIR code in every slice under WIR_ACCESS, with an End interval
  // taken lead cycles before the falling edge of tck in Update-DR.
  task automatic scan_wir_behind_end(logic [2:0] instruction, int lead, output realtime update_ns);
    logic bit_out;
    realtime edge_ns;

    // shift all but the step into Update-DR
    tap_moves(8'b0000_0001, 3);
    for (int index = 0; index < 3 * SLICES; index++) begin
      tap_step(index == 3 * SLICES - 1, instruction[index % 3], bit_out);
    end

    // Exit1-DR now; the falling edge in Update-DR is a period and a half on
    edge_ns = tck_rise_ns + 3 * TCK_HALF_NS;
    fork
      place_end(edge_ns, lead);
      tap_moves(8'b0000_0001, 2);
    join
    update_ns = tck_fall_ns;
    if (update_ns != edge_ns) begin
      fail($sformatf("bench: Update-DR fell at %.1f ns, not %.1f ns", update_ns, edge_ns));
    end
  endtask

  // Take, slice by slice, the full drain or that of a cleared slice,
  // whichever the held beats show, and check them all against it.
  task automatic resolve_bist_drain(string label);
    fsr_model     expectation;
    beat_t        full [SLICES][$];
    beat_t        trailer;
    beat_t        beat;
    logic [255:0] seen [$];
    bit           cleared [SLICES];
    string        choice;
    int           records;
    int           matched;

    // split the full drain by slice
    expectation = new model;
    expectation.drain_beats.delete();
    foreach (model.drain_beats[index]) begin
      if (model.drain_beats[index].last) begin
        trailer = model.drain_beats[index];
      end else begin
        full[model.drain_beats[index].slice].push_back(model.drain_beats[index]);
      end
    end

    // choose for each slice
    records = 0;
    choice = "";
    for (int slice = 0; slice < SLICES; slice++) begin
      seen.delete();
      foreach (held_data[index]) begin
        if (held_data[index][255:252] inside {BEAT_FLOW, BEAT_STATUS0, BEAT_STATUS1}
            && int'(held_data[index][250:248]) == slice) begin
          seen.push_back(held_data[index]);
        end
      end
      cleared[slice] = seen.size() == 2
                       && seen[0] === slice_beat(BEAT_STATUS0, slice, model.status0_record(slice))
                       && seen[1] === slice_beat(BEAT_STATUS1, slice, model.status1_record(slice));
      if (cleared[slice]) begin
        beat = trailer;
        beat.last = 1'b0;
        beat.slice = slice;
        beat.first_of_slice = 1'b1;
        beat.data = slice_beat(BEAT_STATUS0, slice, model.status0_record(slice));
        expectation.drain_beats.push_back(beat);
        beat.first_of_slice = 1'b0;
        beat.data = slice_beat(BEAT_STATUS1, slice, model.status1_record(slice));
        expectation.drain_beats.push_back(beat);
        choice = {choice, $sformatf(" %0d:cleared", slice)};
      end else begin
        foreach (full[slice][index]) begin
          expectation.drain_beats.push_back(full[slice][index]);
          if (full[slice][index].data[255:252] == BEAT_FLOW) begin
            records++;
          end
        end
        choice = {choice, $sformatf(" %0d:full", slice)};
      end
    end
    trailer.data[95:64] = 32'(records);
    expectation.drain_beats.push_back(trailer);

    // check, quietly first
    if (trial_replay(expectation, matched) == 0) begin
      note($sformatf("%s: drains%s, %0d flow records", label, choice, records));
      model.drain_beats = expectation.drain_beats;
      release_held();
      return;
    end
    fail($sformatf("%s: a drain is neither the slice's full drain nor that of a cleared slice; a slice finishes its drain before it hands its macros to the BIST",
                   label));
    note_trial_messages(label, $sformatf("drains%s fail after %0d of %0d beats:", choice, matched, held_data.size()));
  endtask

  // Take every slice into mbist lead cycles behind an End interval. Each
  // slice must either drain in full before it hands its macros over, or
  // take the end markers after the clear that follows mbist.
  task automatic bist_entry_case(int lead);
    logic [DR_BITS-1:0] chain;
    realtime update_ns;
    string   label;
    label = $sformatf("BIST entry %0d cycles behind End interval", lead);
    begin_case();

    // new flows into every slice
    for (int count = 0; count < 60; count++) begin
      push(count % 2, packet_desc(random_flow(-1, 16'($urandom_range(1500, 64)), 8'h20)));
    end
    wait_inputs_idle();
    wait_cycles(100);

    // End interval, then WS_MBIST in every wrapper
    holding = 1'b1;
    scan_wir_behind_end(WS_MBIST, lead, update_ns);
    note($sformatf("%s: End taken %.1f ns before the falling edge of tck in Update-DR", label,
                   update_ns - accept_time[0]));

    // back to functional mode, all zeros being WS_BYPASS, then every drain
    wait_cycles(300);
    tap_dr('0, 3 * SLICES, chain);
    wait_held_quiet(label, 100);
    resolve_bist_drain(label);
    wait_ready(600);
  endtask

  // Pairs at the timer's end

  // A status read and a packet paired in every cycle from 48 cycles before
  // the expiry to 8 after it, the read on desc0 or on desc1.
  task automatic split_pair_case(int length, bit read_first);
    logic [319:0] read;
    logic [319:0] packet;
    longint       expiry;
    string        label;
    label = $sformatf("interval of %0d cycles, %s", length,
                      read_first ? "status reads on desc0" : "status reads on desc1");
    begin_case();

    // Send traffic with weight-0 packets into every slice first, so that
    // status record 1 of the ending interval differs from the next one's.
    push(0, config_desc(OP_WEIGHTS, 64'h0001_0101_0101_0101));
    for (int count = 0; count < 40; count++) begin
      push(count % 2, packet_desc(random_flow(count < 16 ? count % SLICES : -1, 16'($urandom_range(1500, 64)),
                                              count < 16 ? 8'hE0 : 8'h20)));
    end
    wait_inputs_idle();

    // open the window at the interval write
    window_armed = 1'b1;
    holding = 1'b1;
    push(0, config_desc(OP_INTERVAL, 64'(length)));
    wait_inputs_idle();
    expiry = window_start + length;

    // pairs around the expiry
    while (cycle < expiry - 49) begin
      @(posedge clk);
    end
    for (int offset = -48; offset <= 8; offset++) begin
      read = config_desc(OP_READ, 64'(8'h10 + $urandom_range(15)));
      packet = packet_desc(random_flow(-1, 16'($urandom_range(1500, 64)), 8'h20));
      if (read_first) begin
        push_pair(read, packet);
      end else begin
        push_pair(packet, read);
      end
    end
    wait_inputs_idle(8000);

    // stop the timer of the next interval
    push(0, config_desc(OP_INTERVAL, 64'd0));
    wait_held_quiet(label);
    resolve_timer_end(label, expiry);
    wait_ready(600);
  endtask

  // An End interval on desc1 beside a packet on desc0, offset cycles from
  // the expiry, with three packets before and three after.
  task automatic end_beside_expiry_case(int offset);
    longint expiry;
    string  label;
    label = $sformatf("End interval beside a packet %0d cycles from the expiry", offset);
    begin_case();

    // open the window at the interval write
    window_armed = 1'b1;
    holding = 1'b1;
    push(0, config_desc(OP_INTERVAL, 64'd1200));
    wait_inputs_idle();
    expiry = window_start + 1200;

    // the packets and the End
    while (cycle < expiry + offset - 4) begin
      @(posedge clk);
    end
    for (int count = 0; count < 3; count++) begin
      push(0, packet_desc(random_flow(-1, 16'(400 + count), 8'h20)));
    end
    push_pair(packet_desc(random_flow(-1, 16'd500, 8'h20)), config_desc(OP_END, 64'd0));
    for (int count = 0; count < 3; count++) begin
      push(0, packet_desc(random_flow(-1, 16'(600 + count), 8'h20)));
    end
    wait_inputs_idle(8000);

    // stop the timer of the next interval
    push(0, config_desc(OP_INTERVAL, 64'd0));
    wait_held_quiet(label);
    resolve_timer_end(label, expiry);
    wait_ready(600);
  endtask

  // Hold the pair buffer through the timer's expiry: by the report output,
  // whose held replies fill the reply slots so that a read waits at the
  // head, or by a slice in mbist that keeps every credit.
  task automatic waiting_pairs_case(int length, int mbist_slice);
    logic [DR_BITS-1:0] chain;
    logic [319:0] descriptors [$];
    logic [2:0]   instructions [SLICES];
    longint       expiry;
    string        label;
    int           count;
    int           port;
    label = mbist_slice < 0 ? $sformatf("interval of %0d cycles, report output held", length)
                            : $sformatf("interval of %0d cycles, slice %0d in mbist", length, mbist_slice);
    begin_case();

    // hold the report output, or take one slice into mbist
    if (mbist_slice < 0) begin
      ready_mode = READY_HOLD;
      beats_to_release = 0;
      count = 40;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        instructions[slice] = slice == mbist_slice ? WS_MBIST : WS_BYPASS;
      end
      set_wir(instructions);
      model.clear_slice(mbist_slice);
      count = 60;
    end

    // every third a register read, the rest new flows
    for (int index = 0; index < count; index++) begin
      if (index % 3 == 0) begin
        descriptors.push_back(config_desc(OP_READ, 64'(index / 3 % 6)));
      end else begin
        descriptors.push_back(packet_desc(random_flow(mbist_slice, 16'($urandom_range(1500, 64)), 8'h20)));
      end
    end

    // the interval write on desc0, then one descriptor a cycle on alternate inputs
    window_armed = 1'b1;
    holding = 1'b1;
    push(0, config_desc(OP_INTERVAL, 64'(length)));
    for (int index = 0; index < count; index++) begin
      port = index % 2 == 0 ? 1 : 0;
      push(port, descriptors[index]);
      push_gap(port, 1);
    end
    while (!deferring) begin
      @(posedge clk);
    end
    expiry = window_start + length;
    while (cycle < window_start + 300) begin
      @(posedge clk);
    end
    note($sformatf("%s: %0d of %0d descriptors taken 300 cycles after the interval write", label,
                   deferred.size(), count));

    // Release the buffer about 300 cycles after the expiry. A WIR scan of
    // all zeros, WS_BYPASS in every wrapper, updates 1,140 cycles after it starts.
    if (mbist_slice < 0) begin
      while (cycle < expiry + 300) begin
        @(posedge clk);
      end
      ready_mode = READY_ALWAYS;
    end else begin
      while (cycle < expiry + 300 - 1140) begin
        @(posedge clk);
      end
      tap_dr('0, 3 * SLICES, chain);
      note($sformatf("%s: slice %0d out of mbist %0d cycles after the expiry", label, mbist_slice,
                     cycle - expiry));
    end
    wait_inputs_idle(8000);

    // stop the timer of the next interval
    push(0, config_desc(OP_INTERVAL, 64'd0));
    wait_held_quiet(label);
    resolve_timer_end(label, expiry);
    wait_ready(600);
  endtask

  // interval ends against BIST entry, pairs and the pair buffer
  task automatic run_ordering();
    cycle_limit = 120000;
    start_design();

    // move tck off the clk edges
    tck_stretch_ns = 0.3;
    tap_reset();
    tap_ir(IR_WIR);

    note("End interval taken 13 to 19 cycles before the update to WS_MBIST");
    for (int lead = 13; lead <= 19; lead++) begin
      bist_entry_case(lead);
    end

    note("status reads paired with packets around the timer's expiry");
    split_pair_case(451, 1'b1);
    split_pair_case(572, 1'b0);

    note("End interval beside a packet at the timer's expiry");
    for (int offset = -1; offset <= 1; offset++) begin
      end_beside_expiry_case(offset);
    end

    note("pairs waiting in the pair buffer through the timer's expiry");
    waiting_pairs_case(1700, -1);
    waiting_pairs_case(1500, 3);
  endtask

  // main

  initial begin
    model = new();
    source = new(model);
    verbose = $test$plusargs("verbose");
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_started[slice] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note("start");
    case (test_name)
      "workload": run_workload();
      "slice_rate": run_slice_rate();
      "config": run_config();
      "drain": run_drain();
      "reset": run_reset();
      "tap": run_tap();
      "cases": run_cases();
      "rank": run_rank();
      "mbist": run_mbist();
      "ordering": run_ordering();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // every expected beat must have arrived
    if (model.drain_beats.size() != 0 || model.replies.size() != 0) begin
      fail($sformatf("%0d beats and %0d replies never arrived", model.drain_beats.size(), model.replies.size()));
    end
    note($sformatf("desc*_ready low within %0d edges after %0d End interval and seed writes (%0d left out, rpt_tready low or a slice in mbist or out of it under %0d cycles)",
                   longest_drop, drops_checked, drops_left_out, BIST_SETTLE_CYCLES));
    note($sformatf("inputs held from the first drain beat to the trailer in %0d drains", drains_held));
    if (trailers_timed > 0) begin
      note($sformatf("longest time from an End interval or seed write to its trailer %0d cycles, over %0d ends (%0d left out, rpt_tready low, a slice in mbist or a status read unanswered)",
                     longest_trailer, trailers_timed, trailers_left_out));
    end
    note($sformatf("%0d descriptors accepted, %0d report beats checked, %0d cycles",
                   accepted_total, beats_received, cycle));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (first of %0d errors)", first_error, errors);
    end
    $finish;
  end

endmodule
