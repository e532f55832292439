// Slice unit bench
`timescale 1ns / 1ps

module slice_tb;
  import fsr_pkg::*;
  import slice_model::*;

  logic                    clk;
  logic                    rst_n;
  logic                    lane0_valid;
  logic [LANE_WIDTH-1:0]   lane0_data;
  logic                    lane1_valid;
  logic [LANE_WIDTH-1:0]   lane1_data;
  logic                    lane0_credit;
  logic                    lane1_credit;
  logic                    out_valid;
  logic                    out_ready;
  logic [RECORD_WIDTH-1:0] out_data;
  logic                    out_last;
  logic                    wrck;
  logic                    wrstn;
  logic                    selectwir;
  logic                    shiftwr;
  logic                    capturewr;
  logic                    updatewr;
  logic                    wsi;
  logic                    wso;
  logic [15:0]             scan_out;

  fsr_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane0_valid  (lane0_valid),
    .lane0_data   (lane0_data),
    .lane1_valid  (lane1_valid),
    .lane1_data   (lane1_data),
    .lane0_credit (lane0_credit),
    .lane1_credit (lane1_credit),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .wrck         (wrck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wsi),
    .wso          (wso),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    wrck = 1'b0;
    forever #20 wrck = !wrck;
  end

  slice_state   model;
  logic [159:0] expected [$];
  bit           expected_last [$];
  logic [159:0] drain_records [$];
  int           credits [2];
  int           ready_percent;
  int           checked;
  int           flow_records;
  int           errors;
  int           cycle_count;
  logic [63:0]  hot_flows [32];

  // build lane words
  function automatic logic [89:0] update_word(input logic [63:0] fingerprint,
                                              input logic [15:0] bytes, input logic [7:0] weight);
    return {KIND_UPDATE, fingerprint, bytes, weight};
  endfunction

  function automatic logic [89:0] marker_word();
    return {KIND_MARKER, 88'd0};
  endfunction

  function automatic logic [89:0] status_word(input bit second);
    return {KIND_STATUS, 63'd0, second, 24'd0};
  endfunction

  // apply one accepted word to the model, in sequence order
  int markers_pending;

  function automatic void apply(input logic [89:0] word);
    case (word[89:88])
      KIND_UPDATE: begin
        model.packet(word[87:24], word[23:8], word[7:0]);
      end
      KIND_STATUS: begin
        expected.push_back(model.status_record(word[24]));
        expected_last.push_back(1'b1);
      end
      KIND_MARKER: begin
        markers_pending++;
        if (markers_pending == 2) begin
          markers_pending = 0;
          model.drain(drain_records);
          flow_records += drain_records.size() - 2;
          foreach (drain_records[i]) begin
            expected.push_back(drain_records[i]);
            expected_last.push_back(i == drain_records.size() - 1);
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // check a record leaving the slice
  function automatic void check_record();
    logic [159:0] want;
    bit           want_last;

    if (expected.size() == 0) begin
      $display("ERROR unexpected record %h", out_data);
      errors++;
      return;
    end
    want = expected.pop_front();
    want_last = expected_last.pop_front();
    if (out_data !== want || out_last !== want_last) begin
      if (errors < 10) begin
        $display("ERROR record %0d at cycle %0d: got %h last %b, want %h last %b",
                 checked, cycle_count, out_data, out_last, want, want_last);
      end
      errors++;
    end
    checked++;
  endfunction

  // run one cycle from a falling edge to the next
  task automatic cycle(input bit send0, input logic [89:0] word0, input bit send1,
                       input logic [89:0] word1);
    lane0_valid = send0;
    lane0_data = send0 ? word0 : 'x;
    lane1_valid = send1;
    lane1_data = send1 ? word1 : 'x;
    if (send0) begin
      credits[0]--;
      apply(word0);
    end
    if (send1) begin
      credits[1]--;
      apply(word1);
    end
    // take a record on the ready that the slice registered at the last edge
    if (out_valid === 1'b1 && out_ready) begin
      check_record();
    end
    out_ready = $urandom_range(99) < ready_percent;
    @(negedge clk);
    cycle_count++;
    if (lane0_credit === 1'b1) begin
      credits[0]++;
    end
    if (lane1_credit === 1'b1) begin
      credits[1]++;
    end
    if (credits[0] > LANE_CREDITS || credits[1] > LANE_CREDITS) begin
      $display("ERROR credits above %0d: %0d %0d", LANE_CREDITS, credits[0], credits[1]);
      errors++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      cycle(1'b0, 'x, 1'b0, 'x);
    end
  endtask

  // send on either lane once it has a credit
  task automatic send(input bit send0, input logic [89:0] word0, input bit send1,
                      input logic [89:0] word1);
    int waited;
    waited = 0;
    while ((send0 && credits[0] == 0) || (send1 && credits[1] == 0)) begin
      idle(1);
      waited++;
      if (waited == 2000) begin
        $fatal(1, "no credit returned for 2000 cycles at cycle %0d", cycle_count);
      end
    end
    cycle(send0, word0, send1, word1);
  endtask

  task automatic end_interval();
    send(1'b1, marker_word(), 1'b1, marker_word());
  endtask

  task automatic wait_records(input int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      idle(1);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d records missing after %0d cycles", expected.size(), limit);
      errors++;
      expected.delete();
      expected_last.delete();
    end
  endtask

  // reset the slice and the bench's own state
  task automatic reset_slice(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    model.clear();
    expected.delete();
    expected_last.delete();
    markers_pending = 0;
    credits[0] = LANE_CREDITS;
    credits[1] = LANE_CREDITS;
  endtask

  // draw fingerprints
  function automatic logic [63:0] random_flow();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] crowded_flow(input int sets);
    logic [63:0] flow;
    flow = random_flow();
    flow[8:0] = 9'($urandom_range(sets - 1));
    return flow;
  endfunction

  function automatic logic [15:0] random_bytes();
    return 16'($urandom_range(1500, 64));
  endfunction

  function automatic logic [7:0] random_weight();
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic logic [89:0] random_update();
    int pick;
    pick = $urandom_range(99);
    if (pick < 3) begin
      return update_word(random_flow(), random_bytes(), 8'd0);
    end else if (pick < 40) begin
      return update_word(hot_flows[$urandom_range(31)], random_bytes(), random_weight());
    end else if (pick < 60) begin
      return update_word(crowded_flow(6), 16'hFFFF, 8'hFF);
    end else begin
      return update_word(random_flow(), random_bytes(), random_weight());
    end
  endfunction

  // fingerprint of the flow that the root names
  function automatic logic [63:0] root_flow();
    logic [9:0] slot;
    slot = model.heap[0][9:0];
    return {3'd0, model.words[slot][51:0], slot[8:0]};
  endfunction

  // set the wrapper port for the next wrck period, just after a rising edge
  task automatic wrapper_cycle(input bit select, input bit capture, input bit shift,
                               input bit update, input bit serial_in, output bit serial_out);
    @(posedge wrck);
    #1;
    selectwir = select;
    capturewr = capture;
    shiftwr = shift;
    updatewr = update;
    wsi = serial_in;
    serial_out = wso;
  endtask

  // scan a register: capture, shift its bits from bit 0, then update
  task automatic wrapper_scan(input bit select, input int length, input logic [3:0] bits_in,
                              output logic [3:0] bits_out);
    bit unused;
    wrapper_cycle(select, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      wrapper_cycle(select, 1'b0, 1'b1, 1'b0, bits_in[i], bits_out[i]);
    end
    wrapper_cycle(select, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, unused);
  endtask

  // serve wrapper requests beside the main thread, which keeps the lanes
  // and records running meanwhile
  logic [3:0] mbist_status;
  int         wrapper_request;
  bit         wrapper_busy;

  initial begin
    logic [3:0] ignored;
    wrapper_busy = 1'b0;
    forever begin
      wait (wrapper_busy);
      case (wrapper_request)
        0: wrapper_scan(1'b1, 3, 4'b0000, ignored);
        1: wrapper_scan(1'b1, 3, 4'b0010, ignored);
        2: wrapper_scan(1'b0, 4, 4'b0001, ignored);
        default: wrapper_scan(1'b0, 4, 4'b0000, mbist_status);
      endcase
      wrapper_busy = 1'b0;
    end
  end

  task automatic wrapper_access(input int action);
    wrapper_request = action;
    wrapper_busy = 1'b1;
    while (wrapper_busy) begin
      idle(1);
    end
  endtask

  localparam int SELECT_BYPASS = 0;
  localparam int SELECT_MBIST = 1;
  localparam int START_MBIST = 2;
  localparam int READ_MBIST = 3;

  int first_cycle;
  int sent;

  initial begin
    model = new();
    errors = 0;
    checked = 0;
    flow_records = 0;
    cycle_count = 0;
    ready_percent = 100;
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    out_ready = 1'b1;
    rst_n = 1'b0;
    wrstn = 1'b0;
    selectwir = 1'b0;
    shiftwr = 1'b0;
    capturewr = 1'b0;
    updatewr = 1'b0;
    wsi = 1'b0;
    foreach (hot_flows[i]) begin
      hot_flows[i] = random_flow();
    end
    @(negedge clk);

    $display("reset, then a word in the first cycle after it");
    reset_slice(8);
    wrstn = 1'b1;
    if ($isunknown({lane0_credit, lane1_credit, out_valid, out_last, wso, scan_out})) begin
      $display("ERROR control outputs unknown after reset");
      errors++;
    end
    send(1'b1, update_word(64'h0123_4567_89AB_CDEF, 16'd1500, 8'd16), 1'b0, 'x);
    idle(200);
    send(1'b1, status_word(1'b0), 1'b0, 'x);
    send(1'b1, status_word(1'b1), 1'b0, 'x);
    wait_records(400);

    $display("one flow every cycle on lane 0");
    first_cycle = cycle_count;
    for (int i = 0; i < 400; i++) begin
      send(1'b1, update_word(64'h1111_2222_3333_4444, random_bytes(), 8'd8), 1'b0, 'x);
    end
    $display("  same flow: %0d descriptors in %0d cycles", 400, cycle_count - first_cycle);
    if (cycle_count - first_cycle > 420) begin
      $display("ERROR same-flow rate below one a cycle");
      errors++;
    end
    send(1'b1, status_word(1'b0), 1'b1, status_word(1'b1));
    wait_records(400);

    $display("one new flow on both lanes in one cycle");
    send(1'b1, update_word(64'h5555_6666_7777_8888, 16'd1500, 8'd4), 1'b1,
         update_word(64'h5555_6666_7777_8888, 16'd64, 8'd4));
    send(1'b1, update_word(64'h0, 16'd100, 8'd0), 1'b1, update_word(64'h9, 16'd200, 8'd0));

    $display("fill the heap past 511 flows");
    for (int i = 0; i < 800; i++) begin
      send(1'b1, update_word(random_flow(), random_bytes(), random_weight()), 1'b1,
           update_word(random_flow(), random_bytes(), random_weight()));
    end
    end_interval();
    wait_records(4000);
    $display("  drained %0d flow records so far", flow_records);

    $display("equal ranks: a newcomer that ties the root is refused");
    for (int i = 0; i < 511; i++) begin
      send(1'b1, update_word({35'h2AB_CDEF_01, 29'(i)}, 16'd700, 8'd3), 1'b0, 'x);
    end
    send(1'b1, update_word({35'h2AB_CDEF_01, 29'(777)}, 16'd500, 8'd3), 1'b1,
         update_word({35'h2AB_CDEF_01, 29'(777)}, 16'd600, 8'd3));
    send(1'b1, status_word(1'b0), 1'b0, 'x);
    send(1'b1, update_word({35'h2AB_CDEF_01, 29'(778)}, 16'd650, 8'd3), 1'b1,
         update_word({35'h2AB_CDEF_01, 29'(778)}, 16'd550, 8'd3));
    send(1'b1, status_word(1'b0), 1'b0, 'x);
    for (int i = 0; i < 64; i++) begin
      send(1'b1, update_word({35'h2AB_CDEF_01, 29'(i * 9 + 1024)}, 16'd600, 8'd3), 1'b1,
           update_word({35'h2AB_CDEF_01, 29'(i * 9 + 1024)}, 16'd700, 8'd3));
      send(1'b1, update_word({35'h2AB_CDEF_01, 29'(i * 9 + 4096)}, 16'd700, 8'd3), 1'b1,
           update_word({35'h2AB_CDEF_01, 29'(i * 9 + 4096)}, 16'd701, 8'd3));
    end
    end_interval();
    wait_records(4000);

    $display("crowded sets: refusals for space and signatures");
    for (int i = 0; i < 300; i++) begin
      logic [63:0] flow;
      flow = crowded_flow(4);
      send(1'b1, update_word(flow, 16'hFFFF, 8'hFF), 1'b1,
           update_word(flow ^ 64'(i[0]) << 20, 16'hFFFF, 8'hFF));
    end
    end_interval();
    wait_records(4000);

    $display("evict the root while its flow is in flight");
    for (int i = 0; i < 600; i++) begin
      send(1'b1, update_word(random_flow(), 16'd64, 8'd1), 1'b0, 'x);
    end
    for (int i = 0; i < 200; i++) begin
      logic [63:0] victim;
      victim = root_flow();
      send(1'b1, update_word(victim, 16'd64, 8'd1), 1'b1,
           update_word(random_flow(), 16'hFFFF, 8'hFF));
      send(1'b1, update_word(victim, 16'd64, 8'd1), 1'b1,
           update_word(victim, 16'd64, 8'd1));
    end
    end_interval();
    wait_records(4000);

    $display("spread keys over established flows");
    for (int i = 0; i < 32; i++) begin
      send(1'b1, update_word(hot_flows[i], 16'd1000, 8'd200), 1'b0, 'x);
    end
    idle(50);
    first_cycle = cycle_count;
    sent = 0;
    while (cycle_count - first_cycle < 1000) begin
      send(1'b1, update_word(hot_flows[sent % 32], random_bytes(), 8'd200), 1'b0, 'x);
      sent++;
    end
    $display("  spread: %0d descriptors in %0d cycles", sent, cycle_count - first_cycle);
    if (sent < 480) begin
      $display("ERROR spread rate below one in two cycles");
      errors++;
    end
    end_interval();
    wait_records(4000);

    $display("random traffic with back-pressure");
    ready_percent = 60;
    for (int i = 0; i < 12000; i++) begin
      bit send0;
      bit send1;
      logic [89:0] word0;
      logic [89:0] word1;
      send0 = $urandom_range(99) < 45 && credits[0] != 0;
      send1 = $urandom_range(99) < 45 && credits[1] != 0;
      word0 = $urandom_range(999) < 3 ? status_word(1'($urandom)) : random_update();
      word1 = $urandom_range(999) < 3 ? status_word(1'($urandom)) : random_update();
      if (i % 4000 == 3999) begin
        end_interval();
      end else begin
        cycle(send0, word0, send1, word1);
      end
    end
    end_interval();
    wait_records(8000);

    $display("memory BIST with words held in the queue, then the clear");
    for (int i = 0; i < 400; i++) begin
      send(1'b1, random_update(), 1'b1, random_update());
    end
    wait_records(2000);
    idle(100);
    wrapper_access(SELECT_MBIST);
    idle(20);
    model.clear();
    for (int i = 0; i < 12; i++) begin
      send(1'b1, random_update(), 1'b1, random_update());
    end
    wrapper_access(START_MBIST);
    idle(3000);
    wrapper_access(READ_MBIST);
    $display("  MBIST register %b", mbist_status);
    if (mbist_status[3:1] != 3'b001) begin
      $display("ERROR MBIST did not pass: running %b fail %b done %b", mbist_status[3],
               mbist_status[2], mbist_status[1]);
      errors++;
    end
    wrapper_access(SELECT_BYPASS);
    for (int i = 0; i < 300; i++) begin
      send(1'b1, random_update(), 1'b1, random_update());
    end
    end_interval();
    wait_records(4000);

    $display("wrapper reset in mid-BIST, then traffic");
    wrapper_access(SELECT_MBIST);
    idle(20);
    model.clear();
    wrapper_access(START_MBIST);
    idle(500);
    wrstn = 1'b0;
    idle(3);
    wrstn = 1'b1;
    for (int i = 0; i < 300; i++) begin
      send(1'b1, random_update(), 1'b1, random_update());
    end
    end_interval();
    wait_records(4000);

    $display("reset in mid-traffic, then traffic at once");
    for (int i = 0; i < 300; i++) begin
      send(1'b1, random_update(), 1'b1, random_update());
    end
    reset_slice(5);
    for (int i = 0; i < 600; i++) begin
      send(1'b1, random_update(), 1'b1, random_update());
    end
    end_interval();
    wait_records(4000);
    ready_percent = 100;
    idle(300);

    $display("slice unit bench: %0d records checked, %0d flow records, %0d cycles",
             checked, flow_records, cycle_count);
    if (errors != 0 || checked == 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "slice unit bench FAILED with %0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
