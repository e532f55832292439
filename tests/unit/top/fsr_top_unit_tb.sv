// Top unit bench
module fsr_top_unit_tb;

  import fsr_pkg::*;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc0_valid = 1'b0;
  logic         desc0_ready;
  logic [319:0] desc0_data = '0;
  logic         desc1_valid = 1'b0;
  logic         desc1_ready;
  logic [319:0] desc1_data = '0;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;
  logic [255:0] rpt_tdata;
  logic         rpt_tlast;
  logic         tdo;
  logic [31:0]  scan_out;

  always #0.5 clk = !clk;
  always #20 tck = !tck;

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
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'b0),
    .scan_out    (scan_out)
  );

  // compute the reference fingerprint
  function automatic logic [127:0] rotl128(input logic [127:0] x, input int n);
    return (x << n) | (x >> (128 - n));
  endfunction

  function automatic logic [63:0] rotl64(input logic [63:0] x, input int n);
    return (x << n) | (x >> (64 - n));
  endfunction

  function automatic logic [63:0] fingerprint(input logic [295:0] t, input logic [63:0] s);
    logic [127:0] c;
    logic [63:0]  a;
    logic [63:0]  b;
    logic [63:0]  f;
    logic [63:0]  k;
    logic [63:0]  next_a;
    c = t[127:0] ^ rotl128(t[255:128], 41) ^ rotl128({88'b0, t[295:256]}, 83);
    a = c[127:64] ^ s;
    b = c[63:0] ^ {s[31:0], s[63:32]};
    for (int r = 1; r <= 6; r++) begin
      k = 64'(r) * 64'h9E37_79B9_7F4A_7C15;
      f = (rotl64(a, 1) & rotl64(a, 8)) ^ rotl64(a, 2) ^ k;
      next_a = b ^ f;
      b = a;
      a = next_a;
    end
    return a ^ b;
  endfunction

  // model the accepted sequence
  typedef struct {
    int          order;
    logic        lane;
    logic [89:0] word;
  } lane_item_t;

  lane_item_t  expected [8][$];
  logic [63:0] model_seed = 64'b0;
  logic [63:0] model_weights = 64'h0101_0101_0101_0101;
  logic [31:0] model_interval = 32'b0;
  longint      model_intervals = 0;
  longint      model_accepted = 0;
  int          sequence_number = 0;
  int          explicit_ends [$];
  logic [71:0] expected_replies [$];
  int          expected_status [$];
  int          errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic model_accept(input logic lane, input logic [319:0] d);
    logic [15:0] bytes;
    logic [7:0]  traffic_class;
    logic [63:0] f;
    lane_item_t  item;
    bytes = d[311:296];
    traffic_class = d[319:312];
    sequence_number++;
    if (bytes != 16'd0) begin
      f = fingerprint(d[295:0], model_seed);
      item.order = sequence_number;
      item.lane = lane;
      item.word = {KIND_UPDATE, f, bytes, model_weights[8*traffic_class[7:5] +: 8]};
      expected[f[63:61]].push_back(item);
      model_accepted++;
    end else begin
      case (traffic_class)
        8'h01: begin
          explicit_ends.push_back(sequence_number);
          model_seed = d[63:0];
        end
        8'h02: model_weights = d[63:0];
        8'h03: model_interval = d[31:0];
        8'h04: explicit_ends.push_back(sequence_number);
        8'h05: begin
          if (d[7:4] == 4'h1) begin
            item.order = sequence_number;
            item.lane = lane;
            item.word = {KIND_STATUS, 63'b0, d[3], 24'b0};
            expected[d[2:0]].push_back(item);
            expected_status.push_back(16 * explicit_ends.size() + int'(d[3:0]));
          end else begin
            case (d[7:0])
              8'h00: expected_replies.push_back({8'h00, 64'h5446_5352_0003_0009});
              8'h01: expected_replies.push_back({8'h01, model_seed});
              8'h02: expected_replies.push_back({8'h02, model_weights});
              8'h03: expected_replies.push_back({8'h03, 32'b0, model_interval});
              8'h04: expected_replies.push_back({8'h04, 64'(model_intervals)});
              8'h05: expected_replies.push_back({8'h05, 64'(model_accepted)});
              default: expected_replies.push_back({d[7:0], 64'b0});
            endcase
          end
        end
        default: ;
      endcase
    end
  endtask

  // take transfers at the pins, desc0 first
  always @(posedge clk) begin
    if (rst_n) begin
      if (desc0_valid && desc0_ready) begin
        model_accept(1'b0, desc0_data);
      end
      if (desc1_valid && desc1_ready) begin
        model_accept(1'b1, desc1_data);
      end
    end
  end

  // watch the lanes at every slice
  logic [7:0]  slice_valid0;
  logic [7:0]  slice_valid1;
  logic [89:0] slice_data0 [8];
  logic [89:0] slice_data1 [8];
  logic [7:0]  slice_credit0;
  logic [7:0]  slice_credit1;
  int          in_flight [8][2];
  int          markers_seen [8][2];
  int          marker_cycles = 0;
  int          updates_seen = 0;

  assign slice_valid0 = {dut.u_slice7.lane0_valid, dut.u_slice6.lane0_valid, dut.u_slice5.lane0_valid, dut.u_slice4.lane0_valid,
                         dut.u_slice3.lane0_valid, dut.u_slice2.lane0_valid, dut.u_slice1.lane0_valid, dut.u_slice0.lane0_valid};
  assign slice_valid1 = {dut.u_slice7.lane1_valid, dut.u_slice6.lane1_valid, dut.u_slice5.lane1_valid, dut.u_slice4.lane1_valid,
                         dut.u_slice3.lane1_valid, dut.u_slice2.lane1_valid, dut.u_slice1.lane1_valid, dut.u_slice0.lane1_valid};
  assign slice_credit0 = {dut.u_slice7.lane0_credit, dut.u_slice6.lane0_credit, dut.u_slice5.lane0_credit, dut.u_slice4.lane0_credit,
                          dut.u_slice3.lane0_credit, dut.u_slice2.lane0_credit, dut.u_slice1.lane0_credit, dut.u_slice0.lane0_credit};
  assign slice_credit1 = {dut.u_slice7.lane1_credit, dut.u_slice6.lane1_credit, dut.u_slice5.lane1_credit, dut.u_slice4.lane1_credit,
                          dut.u_slice3.lane1_credit, dut.u_slice2.lane1_credit, dut.u_slice1.lane1_credit, dut.u_slice0.lane1_credit};
  assign slice_data0[0] = dut.u_slice0.lane0_data;
  assign slice_data0[1] = dut.u_slice1.lane0_data;
  assign slice_data0[2] = dut.u_slice2.lane0_data;
  assign slice_data0[3] = dut.u_slice3.lane0_data;
  assign slice_data0[4] = dut.u_slice4.lane0_data;
  assign slice_data0[5] = dut.u_slice5.lane0_data;
  assign slice_data0[6] = dut.u_slice6.lane0_data;
  assign slice_data0[7] = dut.u_slice7.lane0_data;
  assign slice_data1[0] = dut.u_slice0.lane1_data;
  assign slice_data1[1] = dut.u_slice1.lane1_data;
  assign slice_data1[2] = dut.u_slice2.lane1_data;
  assign slice_data1[3] = dut.u_slice3.lane1_data;
  assign slice_data1[4] = dut.u_slice4.lane1_data;
  assign slice_data1[5] = dut.u_slice5.lane1_data;
  assign slice_data1[6] = dut.u_slice6.lane1_data;
  assign slice_data1[7] = dut.u_slice7.lane1_data;

  task automatic check_word(input int s, input logic lane, input logic [89:0] word);
    lane_item_t item;
    int         ends_before;
    if (word[89:88] == KIND_MARKER) begin
      markers_seen[s][lane]++;
      if (markers_seen[s][lane] <= explicit_ends.size()) begin
        int end_sequence;
        end_sequence = explicit_ends[markers_seen[s][lane] - 1];
        if ((expected[s].size() != 0) && (expected[s][0].order < end_sequence)) begin
          fail($sformatf("slice %0d lane %0d: marker overtook descriptor %0d", s, lane, expected[s][0].order));
        end
      end
      return;
    end
    if (expected[s].size() == 0) begin
      fail($sformatf("slice %0d lane %0d: unexpected word %h", s, lane, word));
      return;
    end
    item = expected[s].pop_front();
    if ((item.lane != lane) || (item.word != word)) begin
      fail($sformatf("slice %0d lane %0d: got %h, expected lane %0d %h (descriptor %0d)",
                     s, lane, word, item.lane, item.word, item.order));
    end
    ends_before = 0;
    foreach (explicit_ends[i]) begin
      if (explicit_ends[i] < item.order) begin
        ends_before++;
      end
    end
    if (markers_seen[s][lane] < ends_before) begin
      fail($sformatf("slice %0d: descriptor %0d arrived before the marker", s, item.order));
    end
    updates_seen++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ((&slice_valid0) && (&slice_valid1) && (slice_data0[0][89:88] == KIND_MARKER)) begin
        marker_cycles++;
      end
      for (int s = 0; s < 8; s++) begin
        if (slice_valid0[s]) begin
          check_word(s, 1'b0, slice_data0[s]);
          in_flight[s][0]++;
        end
        if (slice_valid1[s]) begin
          check_word(s, 1'b1, slice_data1[s]);
          in_flight[s][1]++;
        end
        if (slice_credit0[s]) begin
          in_flight[s][0]--;
        end
        if (slice_credit1[s]) begin
          in_flight[s][1]--;
        end
        if ((in_flight[s][0] > LANE_CREDITS) || (in_flight[s][1] > LANE_CREDITS)) begin
          fail($sformatf("slice %0d: more than %0d words in flight", s, LANE_CREDITS));
        end
      end
    end
  end

  // check report beats
  int trailers = 0;
  int drain_slice = -1;
  int drain_flows = 0;
  int replies_seen = 0;

  always @(posedge clk) begin
    if (rst_n && rpt_tvalid && rpt_tready) begin
      logic [3:0] beat_type;
      int         beat_slice;
      beat_type = rpt_tdata[255:252];
      if ($test$plusargs("beats")) $display("%0t beat type %0d slice %0d last %0d low %h", $time, rpt_tdata[255:252], rpt_tdata[250:248], rpt_tlast, rpt_tdata[159:0]);
      beat_slice = int'(rpt_tdata[250:248]);
      case (beat_type)
        4'h1: begin
          if (beat_slice < drain_slice) begin
            fail($sformatf("flow record of slice %0d after slice %0d", beat_slice, drain_slice));
          end
          if (rpt_tdata[63:61] != rpt_tdata[250:248]) begin
            fail("flow record without its slice index");
          end
          drain_slice = beat_slice;
          drain_flows++;
        end
        4'h2, 4'h3: begin
          int match;
          match = -1;
          foreach (expected_status[i]) begin
            if ((match < 0) && (expected_status[i] == 16 * trailers + int'({beat_type == 4'h3, rpt_tdata[250:248]}))) begin
              match = i;
            end
          end
          if (match >= 0) begin
            expected_status.delete(match);
            replies_seen++;
          end else begin
            if (beat_slice < drain_slice) begin
              fail($sformatf("status record of slice %0d after slice %0d", beat_slice, drain_slice));
            end
            drain_slice = beat_slice;
          end
        end
        4'h4: begin
          if (expected_replies.size() == 0) begin
            fail("unexpected register reply");
          end else begin
            logic [71:0] reply;
            reply = expected_replies.pop_front();
            if (reply != rpt_tdata[71:0]) begin
              fail($sformatf("reply %h, expected %h", rpt_tdata[71:0], reply));
            end
            replies_seen++;
          end
        end
        4'h5: begin
          if (!rpt_tlast) begin
            fail("trailer without tlast");
          end
          if (drain_slice != 7) begin
            fail($sformatf("trailer after slice %0d", drain_slice));
          end
          if (rpt_tdata[95:64] != 32'(drain_flows)) begin
            fail($sformatf("trailer counts %0d flow records, saw %0d", rpt_tdata[95:64], drain_flows));
          end
          if (rpt_tdata[63:0] != 64'(model_intervals)) begin
            fail($sformatf("trailer interval %0d, expected %0d", rpt_tdata[63:0], model_intervals));
          end
          model_intervals++;
          trailers++;
          drain_slice = -1;
          drain_flows = 0;
          $display("%0t: trailer %0d, %0d flow records", $time, trailers, rpt_tdata[95:64]);
        end
        default: fail($sformatf("beat type %h", beat_type));
      endcase
      if (rpt_tlast && (beat_type != 4'h5)) begin
        fail("tlast on a beat that is not a trailer");
      end
    end
  end

  // measure buffer, hold and release
  int max_occupancy = 0;
  int hold_cycles = 0;
  int accepted_count = 0;
  int since_trailer = -1;
  int worst_release = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int occupancy;
      occupancy = int'(dut.u_steer.count) + int'(dut.u_steer.head_valid);
      if (occupancy > max_occupancy) begin
        max_occupancy = occupancy;
      end
      if (dut.u_steer.hold && !dut.u_config.hold_request) begin
        hold_cycles++;
      end
      accepted_count += int'(desc0_valid && desc0_ready) + int'(desc1_valid && desc1_ready);
      if (rpt_tvalid && rpt_tready && rpt_tlast) begin
        since_trailer = 0;
      end else if (since_trailer >= 0) begin
        since_trailer++;
        if (desc0_ready) begin
          if (since_trailer > worst_release) begin
            worst_release = since_trailer;
          end
          since_trailer = -1;
        end
      end
    end
  end

  // build descriptors
  logic [319:0] queue0 [$];
  logic [319:0] queue1 [$];
  int           busy_percent = 90;
  int           ready_percent = 80;

  function automatic logic [319:0] packet(input int flow, input int bytes, input int class_index);
    logic [319:0] d;
    d[127:0] = {32'(flow * 7 + 1), 32'h2001_0db8, 32'(flow), 32'hC0A8_0001};
    d[255:128] = {32'(flow ^ 32'h5A5A), 32'h2001_0db8, 32'd0, 32'(flow * 13)};
    d[271:256] = 16'(flow);
    d[287:272] = 16'd443;
    d[295:288] = 8'd6;
    d[311:296] = 16'(bytes);
    d[319:312] = {3'(class_index), 5'b0};
    return d;
  endfunction

  function automatic logic [319:0] command(input logic [7:0] opcode, input logic [63:0] payload);
    logic [319:0] d;
    d = '0;
    d[63:0] = payload;
    d[319:312] = opcode;
    return d;
  endfunction

  // drive both inputs, holding valid until the transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      desc0_valid <= 1'b0;
      desc1_valid <= 1'b0;
    end else begin
      if (!desc0_valid || desc0_ready) begin
        if ((queue0.size() != 0) && ($urandom_range(99) < busy_percent)) begin
          desc0_valid <= 1'b1;
          desc0_data <= queue0.pop_front();
        end else begin
          desc0_valid <= 1'b0;
        end
      end
      if (!desc1_valid || desc1_ready) begin
        if ((queue1.size() != 0) && ($urandom_range(99) < busy_percent)) begin
          desc1_valid <= 1'b1;
          desc1_data <= queue1.pop_front();
        end else begin
          desc1_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    rpt_tready <= ($urandom_range(99) < ready_percent);
  end

  // check the AXI rule at the report port
  logic         last_tvalid = 1'b0;
  logic         last_tready = 1'b0;
  logic [255:0] last_tdata;

  always @(posedge clk) begin
    if (rst_n && last_tvalid && !last_tready) begin
      if (!rpt_tvalid || (rpt_tdata != last_tdata)) begin
        fail("report beat changed before its transfer");
      end
    end
    last_tvalid <= rpt_tvalid & rst_n;
    last_tready <= rpt_tready;
    last_tdata <= rpt_tdata;
  end

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if ((queue0.size() == 0) && (queue1.size() == 0) && !desc0_valid && !desc1_valid && !rpt_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet > 400) begin
        return;
      end
    end
    fail("no idle within the limit");
  endtask

  task automatic traffic(input int pairs, input int flows);
    for (int i = 0; i < pairs; i++) begin
      queue0.push_back(packet($urandom_range(flows), $urandom_range(1500, 40), $urandom_range(7)));
      queue1.push_back(packet($urandom_range(flows), $urandom_range(1500, 40), $urandom_range(7)));
    end
  endtask

  // run the tests
  initial begin
    int ready_cycles;

    // wait for ready after reset
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    ready_cycles = 0;
    while (!desc0_ready) begin
      @(posedge clk);
      ready_cycles++;
      if (desc1_ready != desc0_ready) begin
        fail("ready differs between the inputs");
      end
    end
    $display("%0t: ready %0d cycles after reset", $time, ready_cycles);
    if ((ready_cycles < 250) || (ready_cycles > 258)) begin
      fail("ready not released about 256 cycles after reset");
    end

    $display("%0t: spread traffic on both inputs", $time);
    traffic(3000, 100000);
    wait_idle(40000);

    $display("%0t: configuration among packets", $time);
    busy_percent = 100;
    traffic(200, 1000);
    queue0.push_back(command(8'h02, 64'h0807_0605_0403_0201));
    queue1.push_back(packet(4, 64, 2));
    queue0.push_back(packet(4, 65, 2));
    queue1.push_back(command(8'h05, 64'h02));
    traffic(200, 1000);
    queue0.push_back(packet(5, 100, 3));
    queue1.push_back(command(8'h02, 64'h0102_0304_0506_0708));
    queue0.push_back(packet(5, 101, 3));
    queue1.push_back(packet(6, 102, 3));
    traffic(50, 1000);
    queue0.push_back(command(8'h05, 64'h00));
    queue1.push_back(command(8'h05, 64'h05));
    queue0.push_back(command(8'h05, 64'h13));
    queue1.push_back(command(8'h05, 64'h1C));
    queue0.push_back(command(8'h05, 64'h44));
    queue1.push_back(command(8'h09, 64'h44));
    traffic(100, 1000);
    wait_idle(40000);
    busy_percent = 90;

    $display("%0t: end of interval with descriptors in flight", $time);
    traffic(300, 100000);
    queue0.push_back(command(8'h04, 64'h0));
    queue1.push_back(packet(77, 64, 1));
    traffic(300, 100000);
    wait_idle(60000);

    $display("%0t: seed write on desc1, packets on desc0 right after", $time);
    busy_percent = 100;
    traffic(100, 1000);
    queue0.push_back(packet(9, 1500, 2));
    queue1.push_back(command(8'h01, 64'h0123_4567_89AB_CDEF));
    traffic(300, 1000);
    queue0.push_back(command(8'h05, 64'h01));
    queue1.push_back(command(8'h05, 64'h04));
    wait_idle(60000);

    $display("%0t: seed write on desc0 with a packet on desc1", $time);
    queue0.push_back(command(8'h01, 64'hFEDC_BA98_7654_3210));
    queue1.push_back(packet(11, 700, 4));
    traffic(200, 1000);
    wait_idle(60000);

    $display("%0t: full rate with a slow report port", $time);
    busy_percent = 100;
    ready_percent = 30;
    traffic(4000, 1000000);
    repeat (500) @(posedge clk);
    accepted_count = 0;
    repeat (1000) @(posedge clk);
    $display("%0t: %0d descriptors accepted in 1000 cycles", $time, accepted_count);
    queue0.push_back(command(8'h04, 64'h0));
    queue1.push_back(command(8'h05, 64'h1F));
    wait_idle(100000);
    ready_percent = 80;

    $display("%0t: interval timer with idle inputs", $time);
    queue0.push_back(command(8'h03, 64'd600));
    traffic(100, 1000);
    repeat (3000) @(posedge clk);
    queue1.push_back(command(8'h03, 64'd0));
    queue0.push_back(command(8'h05, 64'h03));
    wait_idle(60000);

    $display("%0t: reset in mid-traffic", $time);
    traffic(500, 1000);
    repeat (300) @(posedge clk);

    // drop rst_n between two edges and look before the next one
    #0.25;
    $display("%0t: rst_n falls with desc0_ready %0b, desc1_ready %0b, rpt_tvalid %0b", $time,
             desc0_ready, desc1_ready, rpt_tvalid);
    rst_n = 1'b0;
    #0.1;
    if (desc0_ready || desc1_ready || rpt_tvalid) begin
      fail("a port stays open after rst_n falls, before the next edge");
    end
    @(posedge clk);
    #0.1;
    if (desc0_ready || desc1_ready || rpt_tvalid) begin
      fail("a port is open while rst_n is low");
    end
    queue0.delete();
    queue1.delete();
    repeat (10) @(posedge clk);
    foreach (expected[s]) begin
      expected[s].delete();
    end
    expected_replies.delete();
    expected_status.delete();
    explicit_ends.delete();
    markers_seen = '{default: '{default: 0}};
    in_flight = '{default: '{default: 0}};
    model_seed = 64'b0;
    model_weights = 64'h0101_0101_0101_0101;
    model_interval = 32'b0;
    model_intervals = 0;
    model_accepted = 0;
    drain_slice = -1;
    drain_flows = 0;
    rst_n <= 1'b1;
    queue0.push_back(packet(3, 99, 0));
    queue1.push_back(command(8'h05, 64'h05));
    ready_cycles = 0;
    while (!(desc0_valid && desc0_ready)) begin
      @(posedge clk);
      ready_cycles++;
    end
    $display("%0t: first descriptor accepted %0d cycles after reset", $time, ready_cycles);
    traffic(200, 1000);
    queue0.push_back(command(8'h04, 64'h0));
    wait_idle(60000);

    // report the result
    foreach (expected[s]) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("slice %0d never received %0d words", s, expected[s].size()));
      end
    end
    if (expected_replies.size() != 0 || expected_status.size() != 0) begin
      fail("replies missing");
    end
    $display("lane words %0d, marker pairs %0d, trailers %0d, replies %0d", updates_seen, marker_cycles, trailers, replies_seen);
    $display("pair buffer peak %0d, cycles held for space %0d, slowest release %0d cycles after a trailer",
             max_occupancy, hold_cycles, worst_release);
    if (worst_release > CLEAR_WAIT_CYCLES) begin
      fail("ready released late after a trailer");
    end
    if (errors == 0) begin
      $display("TOP UNIT PASS");
    end else begin
      $display("TOP UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TOP UNIT FAIL: watchdog");
    $finish;
  end

endmodule
