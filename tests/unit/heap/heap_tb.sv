// Heap unit bench
`timescale 1ns/1ps

module heap_tb;
  import fsr_pkg::*;

  localparam int NODES = 511;
  localparam int LEVELS = 9;
  localparam logic [NODE_WIDTH-1:0] EMPTY_NODE = {RANK_EMPTY, {SLOT_WIDTH{1'b0}}};

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         insert_valid;
  logic [45:0]  insert_node;
  logic [45:0]  root;
  logic         busy;
  logic         read_valid;
  logic [8:0]   read_index;
  logic         read_data_valid;
  logic [45:0]  read_data;
  logic         clear_start;
  logic         clear_busy;
  logic         bist_mode;
  logic [1:0]   l6_bist_ce;
  logic [1:0]   l6_bist_we;
  logic [4:0]   l6_bist_addr;
  logic [45:0]  l6_bist_wdata;
  logic [91:0]  l6_bist_rdata;
  logic [1:0]   l7_bist_ren;
  logic [5:0]   l7_bist_raddr;
  logic [1:0]   l7_bist_wen;
  logic [5:0]   l7_bist_waddr;
  logic [63:0]  l7_bist_wdata;
  logic [127:0] l7_bist_rdata;
  logic [1:0]   l8_bist_ce;
  logic [1:0]   l8_bist_we;
  logic [6:0]   l8_bist_addr;
  logic [63:0]  l8_bist_wdata;
  logic [127:0] l8_bist_rdata;

  fsr_heap dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (rst_n),
    .scan_en         (scan_en),
    .insert_valid    (insert_valid),
    .insert_node     (insert_node),
    .root            (root),
    .busy            (busy),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .bist_mode       (bist_mode),
    .l6_bist_ce      (l6_bist_ce),
    .l6_bist_we      (l6_bist_we),
    .l6_bist_addr    (l6_bist_addr),
    .l6_bist_wdata   (l6_bist_wdata),
    .l6_bist_rdata   (l6_bist_rdata),
    .l7_bist_ren     (l7_bist_ren),
    .l7_bist_raddr   (l7_bist_raddr),
    .l7_bist_wen     (l7_bist_wen),
    .l7_bist_waddr   (l7_bist_waddr),
    .l7_bist_wdata   (l7_bist_wdata),
    .l7_bist_rdata   (l7_bist_rdata),
    .l8_bist_ce      (l8_bist_ce),
    .l8_bist_we      (l8_bist_we),
    .l8_bist_addr    (l8_bist_addr),
    .l8_bist_wdata   (l8_bist_wdata),
    .l8_bist_rdata   (l8_bist_rdata)
  );

  // clock and cycle count
  int unsigned cycle;
  int unsigned errors;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  function automatic logic [35:0] rank_of(logic [45:0] node);
    return node[45:10];
  endfunction

  // Sequential array model of the sift-down
  logic [45:0] model [NODES];

  typedef struct {
    int          path [LEVELS];
    int          depth;
    logic [45:0] old_value [LEVELS];
    logic [45:0] new_value [LEVELS];
    int unsigned issue_cycle;
    bit          present;
  } trace_t;

  trace_t last_trace;
  int unsigned hazard_near [LEVELS];
  int unsigned hazard_far [LEVELS];

  task automatic model_replace(input logic [45:0] node, output trace_t trace);
    int at;
    int depth;
    int left;
    int right;
    int larger;
    at = 0;
    depth = 0;
    trace.path[0] = 0;
    forever begin
      left = 2 * at + 1;
      right = left + 1;
      if (left >= NODES) break;
      larger = rank_of(model[right]) > rank_of(model[left]) ? right : left;
      if (rank_of(model[larger]) <= rank_of(node)) break;
      trace.old_value[depth] = model[at];
      model[at] = model[larger];
      trace.new_value[depth] = model[at];
      at = larger;
      depth++;
      trace.path[depth] = at;
    end
    trace.old_value[depth] = model[at];
    model[at] = node;
    trace.new_value[depth] = node;
    trace.depth = depth;
  endtask

  // Count operations that read, on SRAM level L, the pair holding a node that
  // the previous operation wrote there and that the bank does not hold yet.
  task automatic note_hazards(input trace_t trace);
    int spacing;
    if (!last_trace.present) return;
    spacing = int'(trace.issue_cycle - last_trace.issue_cycle);
    for (int level = 6; level < LEVELS; level++) begin
      if (last_trace.depth >= level && trace.depth >= level - 1 &&
          trace.path[level-1] == last_trace.path[level-1] &&
          last_trace.old_value[level] != last_trace.new_value[level]) begin
        if (spacing == 2) hazard_near[level]++;
        if (spacing == 3) hazard_far[level]++;
      end
    end
  endtask

  // Root check two cycles after each request. Monitors sample on the rising
  // edge, half a cycle after the driver, and drop expectations in reset.
  typedef struct {
    int unsigned when;
    logic [45:0] node;
  } root_check_t;

  root_check_t root_checks [$];
  int unsigned operations;

  always @(posedge clk) begin
    if (!rst_n) begin
      root_checks.delete();
    end else if (root_checks.size() > 0 && root_checks[0].when == cycle) begin
      if (root !== root_checks[0].node) begin
        $display("ERROR root %h, model %h at cycle %0d", root, root_checks[0].node, cycle);
        errors++;
      end
      void'(root_checks.pop_front());
    end
  end

  // Drive one replace-root, then idle for spacing - 1 cycles
  task automatic replace_root(input logic [45:0] node, input int spacing);
    trace_t trace;
    root_check_t check;
    insert_valid = 1'b1;
    insert_node = node;
    model_replace(node, trace);
    trace.issue_cycle = cycle;
    trace.present = 1'b1;
    note_hazards(trace);
    last_trace = trace;
    check.when = cycle + 2;
    check.node = model[0];
    root_checks.push_back(check);
    operations++;
    @(negedge clk);
    insert_valid = 1'b0;
    insert_node = 'x;
    repeat (spacing - 1) @(negedge clk);
  endtask

  task automatic wait_idle();
    int unsigned waited;
    waited = 0;
    while (busy || root_checks.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        $display("ERROR busy stays high");
        errors++;
        break;
      end
    end
    last_trace.present = 1'b0;
  endtask

  // Read every node through the drain port and compare with the model
  int unsigned read_issue [$];
  int          read_expect [$];

  always @(posedge clk) begin
    if (read_issue.size() > 0 && read_issue[0] + 2 == cycle) begin
      if (!read_data_valid) begin
        $display("ERROR no read data for node %0d", read_expect[0]);
        errors++;
      end else if (read_data !== model[read_expect[0]]) begin
        $display("ERROR node %0d reads %h, model %h", read_expect[0], read_data, model[read_expect[0]]);
        errors++;
      end
      void'(read_issue.pop_front());
      void'(read_expect.pop_front());
    end else if (read_data_valid) begin
      $display("ERROR read data without a request at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic drain_compare(input string label);
    int unsigned first_errors;
    first_errors = errors;
    for (int index = 0; index < NODES; index++) begin
      read_valid = 1'b1;
      read_index = 9'(index);
      read_issue.push_back(cycle);
      read_expect.push_back(index);
      @(negedge clk);
    end
    read_valid = 1'b0;
    read_index = 'x;
    repeat (3) @(negedge clk);
    $display("drain after %s: %0d nodes compared, %0d mismatches", label, NODES, errors - first_errors);
  endtask

  task automatic clear_heap();
    int unsigned length;
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    length = 0;
    while (clear_busy) begin
      @(negedge clk);
      length++;
    end
    if (length != 128) begin
      $display("ERROR clear_busy high for %0d cycles", length);
      errors++;
    end
    for (int index = 0; index < NODES; index++) begin
      model[index] = EMPTY_NODE;
    end
  endtask

  function automatic logic [45:0] random_node(logic [35:0] rank);
    return {rank, 10'($urandom)};
  endfunction

  function automatic logic [35:0] random_rank_below(logic [35:0] limit);
    logic [63:0] wide;
    if (limit == 0) return 0;
    wide = {$urandom, $urandom};
    return 36'(wide % 64'(limit));
  endfunction

  // Write and read back every word of the six banks through the BIST side
  task automatic bist_walk();
    logic [45:0] wanted46;
    logic [63:0] wanted64;
    int unsigned first_errors;
    first_errors = errors;
    bist_mode = 1'b1;
    @(negedge clk);
    for (int address = 0; address < 128; address++) begin
      l8_bist_ce = 2'b11;
      l8_bist_we = 2'b11;
      l8_bist_addr = 7'(address);
      l8_bist_wdata = {32'h5A5A_0000 | 32'(address), 32'(~address)};
      if (address < 64) begin
        l7_bist_wen = 2'b11;
        l7_bist_waddr = 6'(address);
        l7_bist_wdata = {32'hC3C3_0000 | 32'(address), 32'(address * 3)};
      end else begin
        l7_bist_wen = 2'b00;
      end
      if (address < 32) begin
        l6_bist_ce = 2'b11;
        l6_bist_we = 2'b11;
        l6_bist_addr = 5'(address);
        l6_bist_wdata = 46'(address * 7) | 46'h2000_0000_0000;
      end else begin
        l6_bist_ce = 2'b00;
        l6_bist_we = 2'b00;
      end
      @(negedge clk);
    end
    l6_bist_we = 2'b00;
    l7_bist_wen = 2'b00;
    l8_bist_we = 2'b00;
    for (int address = 0; address < 128; address++) begin
      l8_bist_ce = 2'b11;
      l8_bist_addr = 7'(address);
      l7_bist_ren = address < 64 ? 2'b11 : 2'b00;
      l7_bist_raddr = 6'(address);
      l6_bist_ce = address < 32 ? 2'b11 : 2'b00;
      l6_bist_addr = 5'(address);
      @(negedge clk);
      wanted64 = {32'h5A5A_0000 | 32'(address), 32'(~address)};
      if (l8_bist_rdata !== {wanted64, wanted64}) begin
        $display("ERROR level 8 BIST word %0d reads %h", address, l8_bist_rdata);
        errors++;
      end
      if (address < 64) begin
        wanted64 = {32'hC3C3_0000 | 32'(address), 32'(address * 3)};
        if (l7_bist_rdata !== {wanted64, wanted64}) begin
          $display("ERROR level 7 BIST word %0d reads %h", address, l7_bist_rdata);
          errors++;
        end
      end
      if (address < 32) begin
        wanted46 = 46'(address * 7) | 46'h2000_0000_0000;
        if (l6_bist_rdata !== {wanted46, wanted46}) begin
          $display("ERROR level 6 BIST word %0d reads %h", address, l6_bist_rdata);
          errors++;
        end
      end
    end
    l6_bist_ce = 2'b00;
    l7_bist_ren = 2'b00;
    l8_bist_ce = 2'b00;
    @(negedge clk);
    bist_mode = 1'b0;
    @(negedge clk);
    $display("BIST walk: 448 words, %0d mismatches", errors - first_errors);
  endtask

  int unsigned seed;
  int unsigned rounds;
  logic [35:0] rank;
  int          spacing;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4000;
    void'($urandom(seed));
    $display("heap bench: seed %0d, %0d random operations a phase", seed, rounds);

    rst_n = 1'b0;
    scan_en = 1'b0;
    insert_valid = 1'b0;
    insert_node = '0;
    read_valid = 1'b0;
    read_index = '0;
    clear_start = 1'b0;
    bist_mode = 1'b0;
    l6_bist_ce = '0;
    l6_bist_we = '0;
    l6_bist_addr = '0;
    l6_bist_wdata = '0;
    l7_bist_ren = '0;
    l7_bist_raddr = '0;
    l7_bist_wen = '0;
    l7_bist_waddr = '0;
    l7_bist_wdata = '0;
    l8_bist_ce = '0;
    l8_bist_we = '0;
    l8_bist_addr = '0;
    l8_bist_wdata = '0;
    cycle = 0;
    errors = 0;
    operations = 0;
    last_trace.present = 1'b0;
    for (int level = 0; level < LEVELS; level++) begin
      hazard_near[level] = 0;
      hazard_far[level] = 0;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    if ($isunknown({busy, clear_busy, read_data_valid})) begin
      $display("ERROR control outputs unknown after reset");
      errors++;
    end
    @(negedge clk);

    // clear and check the empty heap
    $display("phase clear");
    clear_heap();
    drain_compare("clear");

    // decreasing ranks sink to a leaf along the largest children
    $display("phase decreasing, full rate");
    for (int step = 0; step < 600; step++) begin
      replace_root(random_node(36'h8_0000_0000 - 36'(step) * 36'd977), 2);
    end
    wait_idle();
    drain_compare("decreasing");

    // newcomers below the root, as the table sends them
    $display("phase below root, full rate");
    for (int step = 0; step < rounds; step++) begin
      rank = random_rank_below(rank_of(model[0]) == RANK_EMPTY ? 36'hF_FFFF_FFFE : rank_of(model[0]));
      replace_root(random_node(rank), 2);
    end
    wait_idle();
    drain_compare("below root");

    // any rank, spacing 2 to 4 so that held writes wait two cycles
    $display("phase any rank, spacing 2 to 4");
    for (int step = 0; step < rounds; step++) begin
      rank = {$urandom, 4'($urandom)};
      spacing = 2 + int'($urandom % 3);
      replace_root(random_node(rank), spacing);
    end
    wait_idle();
    drain_compare("any rank");

    // few distinct ranks to work the tie rules
    $display("phase ties");
    for (int step = 0; step < rounds; step++) begin
      rank = 36'($urandom % 6);
      spacing = 2 + int'($urandom % 2);
      replace_root(random_node(rank), spacing);
    end
    wait_idle();
    drain_compare("ties");

    // reset in mid-traffic, then clear
    $display("phase reset in traffic");
    for (int step = 0; step < 5; step++) begin
      replace_root(random_node(36'(step)), 2);
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (busy !== 1'b0 || clear_busy !== 1'b0 || read_data_valid !== 1'b0) begin
      $display("ERROR busy after reset");
      errors++;
    end
    last_trace.present = 1'b0;
    clear_heap();
    drain_compare("reset and clear");

    // BIST side of the six banks, then clear back to empty
    $display("phase BIST");
    bist_walk();
    clear_heap();
    drain_compare("BIST and clear");

    // short run right after the clear, back to back
    $display("phase after clear");
    for (int step = 0; step < 200; step++) begin
      rank = {$urandom, 4'($urandom)};
      replace_root(random_node(rank), 2);
    end
    wait_idle();
    drain_compare("after clear");

    for (int level = 6; level < LEVELS; level++) begin
      $display("level %0d forwarded reads: %0d at spacing 2, %0d at spacing 3",
               level, hazard_near[level], hazard_far[level]);
      if (hazard_near[level] == 0 || hazard_far[level] == 0) begin
        $display("ERROR level %0d forwarding not exercised", level);
        errors++;
      end
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d operations, %0d errors", operations, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
