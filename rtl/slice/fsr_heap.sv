// Flow heap
module fsr_heap
  import fsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_reset_n,
  input  logic         scan_en,
  input  logic         insert_valid,
  input  logic [45:0]  insert_node,
  output logic [45:0]  root,
  output logic         busy,
  input  logic         read_valid,
  input  logic [8:0]   read_index,
  output logic         read_data_valid,
  output logic [45:0]  read_data,
  input  logic         clear_start,
  output logic         clear_busy,
  input  logic         bist_mode,
  input  logic [1:0]   l6_bist_ce,
  input  logic [1:0]   l6_bist_we,
  input  logic [4:0]   l6_bist_addr,
  input  logic [45:0]  l6_bist_wdata,
  output logic [91:0]  l6_bist_rdata,
  input  logic [1:0]   l7_bist_ren,
  input  logic [5:0]   l7_bist_raddr,
  input  logic [1:0]   l7_bist_wen,
  input  logic [5:0]   l7_bist_waddr,
  input  logic [63:0]  l7_bist_wdata,
  output logic [127:0] l7_bist_rdata,
  input  logic [1:0]   l8_bist_ce,
  input  logic [1:0]   l8_bist_we,
  input  logic [6:0]   l8_bist_addr,
  input  logic [63:0]  l8_bist_wdata,
  output logic [127:0] l8_bist_rdata
);

  localparam int LEVELS = 9;
  localparam int FLOP_LEVELS = 6;
  localparam int FLOP_NODES = 63;
  localparam logic [NODE_WIDTH-1:0] EMPTY_NODE = {RANK_EMPTY, {SLOT_WIDTH{1'b0}}};

  // Stage k holds the operation whose moving node sits at level k, with its
  // position on that level
  logic [LEVELS-1:0]     stage_valid;
  logic [NODE_WIDTH-1:0] stage_move [LEVELS];
  logic [7:0]            stage_path [LEVELS];

  // decisions above the leaf level
  logic [NODE_WIDTH-1:0] child_left [LEVELS-1];
  logic [NODE_WIDTH-1:0] child_right [LEVELS-1];
  logic [LEVELS-2:0]     right_larger;
  logic [LEVELS-2:0]     descend;
  logic [7:0]            child_path [LEVELS-1];
  logic [NODE_WIDTH-1:0] node_write [LEVELS];

  // clear sequencing
  logic [6:0] clear_count;
  logic       clear_fill;

  // advance the operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LEVELS-2:0] & descend, insert_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      stage_move[0] <= insert_node;
    end
    for (int k = 1; k < LEVELS; k++) begin
      if (stage_valid[k-1]) begin
        stage_move[k] <= stage_move[k-1];
      end
    end
  end

  assign stage_path[0] = '0;

  for (genvar k = 1; k < LEVELS; k++) begin : g_path
    logic [k-1:0] position;

    always_ff @(posedge clk) begin
      if (stage_valid[k-1]) begin
        position <= child_path[k-1][k-1:0];
      end
    end

    assign stage_path[k] = 8'(position);
  end

  // Compare the moving node with both children and select. The larger child
  // is picked from the children alone, so the next level's read address does
  // not wait for the compare with the moving node.
  for (genvar k = 0; k < LEVELS - 1; k++) begin : g_select
    logic [RANK_WIDTH-1:0] move_rank;
    logic [RANK_WIDTH-1:0] left_rank;
    logic [RANK_WIDTH-1:0] right_rank;
    logic                  left_above;
    logic                  right_above;

    assign move_rank = stage_move[k][NODE_WIDTH-1:SLOT_WIDTH];
    assign left_rank = child_left[k][NODE_WIDTH-1:SLOT_WIDTH];
    assign right_rank = child_right[k][NODE_WIDTH-1:SLOT_WIDTH];

    assign right_larger[k] = right_rank > left_rank;
    assign left_above = left_rank > move_rank;
    assign right_above = right_rank > move_rank;
    assign descend[k] = right_larger[k] ? right_above : left_above;

    assign node_write[k] = !descend[k] ? stage_move[k] : right_larger[k] ? child_right[k] : child_left[k];
    assign child_path[k] = {stage_path[k][6:0], right_larger[k]};
  end

  assign node_write[LEVELS-1] = stage_move[LEVELS-1];

  // Levels 0 to 5 in flops. Entry 63 only pads the drain read mux to a power
  // of two, because node 63 is read from the level-6 bank.
  logic [NODE_WIDTH-1:0] flop_node [FLOP_NODES+1];

  assign flop_node[FLOP_NODES] = EMPTY_NODE;

  for (genvar n = 0; n < FLOP_LEVELS; n++) begin : g_flop_level
    logic [NODE_WIDTH-1:0] level_data;

    assign level_data = clear_fill ? EMPTY_NODE : node_write[n];

    // gate each node, written at most once per operation
    for (genvar p = 0; p < 2 ** n; p++) begin : g_node
      logic                  write_enable;
      logic                  node_clk;
      logic [NODE_WIDTH-1:0] value;

      assign write_enable = clear_fill || (stage_valid[n] && stage_path[n] == 8'(p));

      fsr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
      );

      always_ff @(posedge node_clk) begin
        value <= level_data;
      end

      assign flop_node[2 ** n - 1 + p] = value;
    end
  end

  assign root = flop_node[0];

  // children on the flop levels
  for (genvar k = 0; k < FLOP_LEVELS - 1; k++) begin : g_flop_children
    localparam int FIRST = 2 ** (k + 1) - 1;

    logic [NODE_WIDTH-1:0] left_nodes [2 ** k];
    logic [NODE_WIDTH-1:0] right_nodes [2 ** k];

    for (genvar p = 0; p < 2 ** k; p++) begin : g_pair
      assign left_nodes[p] = flop_node[FIRST + 2 * p];
      assign right_nodes[p] = flop_node[FIRST + 2 * p + 1];
    end

    if (k == 0) begin : g_root_pair
      assign child_left[k] = left_nodes[0];
      assign child_right[k] = right_nodes[0];
    end else begin : g_indexed_pair
      assign child_left[k] = left_nodes[stage_path[k][k-1:0]];
      assign child_right[k] = right_nodes[stage_path[k][k-1:0]];
    end
  end

  // Drain read port. The node number, index + 1, gives the level by its
  // leading one and the bank by its last bit.
  logic [9:0] read_number;
  logic       read_level6;
  logic       read_level7;
  logic       read_level8;

  assign read_number = 10'(read_index) + 10'd1;
  assign read_level6 = read_valid && read_number[9:6] == 4'b0001;
  assign read_level7 = read_valid && read_number[9:7] == 3'b001;
  assign read_level8 = read_valid && read_number[9:8] == 2'b01;

  // Level 6: two fsr_sram_32x46, single port
  logic        l6_read;
  logic        l6_hold_valid;
  logic        l6_hold_write;
  logic [5:0]  l6_hold_position;
  logic [45:0] l6_hold_node;
  logic        l6_clear_write;
  logic [4:0]  l6_idle_addr;
  logic [4:0]  l6_addr;
  logic [45:0] l6_wdata;

  assign l6_read = stage_valid[4];

  fsr_heap_hold #(.LEVEL(6)) u_level6_hold (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (pin_reset_n),
    .write_valid     (stage_valid[6]),
    .write_position  (stage_path[6][5:0]),
    .write_node      (node_write[6]),
    .bank_read       (l6_read),
    .parent_position (stage_path[5][4:0]),
    .bank_left       (l6_bist_rdata[45:0]),
    .bank_right      (l6_bist_rdata[91:46]),
    .child_left      (child_left[5]),
    .child_right     (child_right[5]),
    .hold_valid      (l6_hold_valid),
    .hold_write      (l6_hold_write),
    .hold_position   (l6_hold_position),
    .hold_node       (l6_hold_node)
  );

  assign l6_clear_write = clear_busy && clear_count[6:5] == 2'b00;
  assign l6_idle_addr = l6_hold_write ? l6_hold_position[5:1] : clear_busy ? clear_count[4:0] : read_number[5:1];
  assign l6_addr = l6_read ? child_path[4][4:0] : l6_idle_addr;
  assign l6_wdata = clear_busy ? EMPTY_NODE : l6_hold_node;

  for (genvar b = 0; b < 2; b++) begin : g_level6_bank
    logic ce;
    logic we;

    assign we = (l6_hold_write && l6_hold_position[0] == 1'(b)) || l6_clear_write;
    assign ce = l6_read || read_level6 || we;

    fsr_sram_32x46 u_sram (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (ce),
      .we         (we),
      .addr       (l6_addr),
      .wdata      (l6_wdata),
      .bist_ce    (l6_bist_ce[b]),
      .bist_we    (l6_bist_we[b]),
      .bist_addr  (l6_bist_addr),
      .bist_wdata (l6_bist_wdata),
      .rdata      (l6_bist_rdata[46*b +: 46])
    );
  end

  // Level 7: two fsr_sram_64x64, two-port
  logic        l7_read;
  logic        l7_hold_valid;
  logic        l7_hold_write;
  logic [6:0]  l7_hold_position;
  logic [45:0] l7_hold_node;
  logic        l7_clear_write;
  logic [5:0]  l7_raddr;
  logic [5:0]  l7_waddr;
  logic [63:0] l7_wdata;

  assign l7_read = stage_valid[5];

  fsr_heap_hold #(.LEVEL(7)) u_level7_hold (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (pin_reset_n),
    .write_valid     (stage_valid[7]),
    .write_position  (stage_path[7][6:0]),
    .write_node      (node_write[7]),
    .bank_read       (l7_read),
    .parent_position (stage_path[6][5:0]),
    .bank_left       (l7_bist_rdata[45:0]),
    .bank_right      (l7_bist_rdata[109:64]),
    .child_left      (child_left[6]),
    .child_right     (child_right[6]),
    .hold_valid      (l7_hold_valid),
    .hold_write      (l7_hold_write),
    .hold_position   (l7_hold_position),
    .hold_node       (l7_hold_node)
  );

  assign l7_clear_write = clear_busy && !clear_count[6];
  assign l7_raddr = l7_read ? child_path[5][5:0] : read_number[6:1];
  assign l7_waddr = clear_busy ? clear_count[5:0] : l7_hold_position[6:1];
  assign l7_wdata = clear_busy ? 64'(EMPTY_NODE) : 64'(l7_hold_node);

  for (genvar b = 0; b < 2; b++) begin : g_level7_bank
    logic write_enable;

    assign write_enable = (l7_hold_write && l7_hold_position[0] == 1'(b)) || l7_clear_write;

    fsr_sram_64x64 u_sram (
      .clk               (clk),
      .bist_mode         (bist_mode),
      .read_enable       (l7_read || read_level7),
      .read_addr         (l7_raddr),
      .write_enable      (write_enable),
      .write_addr        (l7_waddr),
      .wdata             (l7_wdata),
      .bist_read_enable  (l7_bist_ren[b]),
      .bist_read_addr    (l7_bist_raddr),
      .bist_write_enable (l7_bist_wen[b]),
      .bist_write_addr   (l7_bist_waddr),
      .bist_wdata        (l7_bist_wdata),
      .rdata             (l7_bist_rdata[64*b +: 64])
    );
  end

  // Level 8: two fsr_sram_128x64, single port
  logic        l8_read;
  logic        l8_hold_valid;
  logic        l8_hold_write;
  logic [7:0]  l8_hold_position;
  logic [45:0] l8_hold_node;
  logic [6:0]  l8_idle_addr;
  logic [6:0]  l8_addr;
  logic [63:0] l8_wdata;

  assign l8_read = stage_valid[6];

  fsr_heap_hold #(.LEVEL(8)) u_level8_hold (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (pin_reset_n),
    .write_valid     (stage_valid[8]),
    .write_position  (stage_path[8]),
    .write_node      (node_write[8]),
    .bank_read       (l8_read),
    .parent_position (stage_path[7][6:0]),
    .bank_left       (l8_bist_rdata[45:0]),
    .bank_right      (l8_bist_rdata[109:64]),
    .child_left      (child_left[7]),
    .child_right     (child_right[7]),
    .hold_valid      (l8_hold_valid),
    .hold_write      (l8_hold_write),
    .hold_position   (l8_hold_position),
    .hold_node       (l8_hold_node)
  );

  assign l8_idle_addr = l8_hold_write ? l8_hold_position[7:1] : clear_busy ? clear_count : read_number[7:1];
  assign l8_addr = l8_read ? child_path[6][6:0] : l8_idle_addr;
  assign l8_wdata = clear_busy ? 64'(EMPTY_NODE) : 64'(l8_hold_node);

  for (genvar b = 0; b < 2; b++) begin : g_level8_bank
    logic ce;
    logic we;

    assign we = (l8_hold_write && l8_hold_position[0] == 1'(b)) || clear_busy;
    assign ce = l8_read || read_level8 || we;

    fsr_sram_128x64 u_sram (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .ce         (ce),
      .we         (we),
      .addr       (l8_addr),
      .wdata      (l8_wdata),
      .bist_ce    (l8_bist_ce[b]),
      .bist_we    (l8_bist_we[b]),
      .bist_addr  (l8_bist_addr),
      .bist_wdata (l8_bist_wdata),
      .rdata      (l8_bist_rdata[64*b +: 64])
    );
  end

  assign busy = |stage_valid || l6_hold_valid || l7_hold_valid || l8_hold_valid;

  // Return drain reads two cycles later
  logic                  read_pending;
  logic [8:0]            read_number_held;
  logic [NODE_WIDTH-1:0] read_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_number_held <= read_number[8:0];
    end
  end

  always_comb begin
    if (read_number_held[8]) begin
      read_result = read_number_held[0] ? l8_bist_rdata[109:64] : l8_bist_rdata[45:0];
    end else if (read_number_held[7]) begin
      read_result = read_number_held[0] ? l7_bist_rdata[109:64] : l7_bist_rdata[45:0];
    end else if (read_number_held[6]) begin
      read_result = read_number_held[0] ? l6_bist_rdata[91:46] : l6_bist_rdata[45:0];
    end else begin
      read_result = flop_node[6'(read_number_held[5:0] - 6'd1)];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_result;
    end
  end

  // Clear: flop levels in the first cycle, banks over 128 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_count == 7'd127) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_count <= '0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  assign clear_fill = clear_busy && clear_count == 7'd0;

  // check the request rules
  insert_spacing: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    insert_valid |=> !insert_valid
  );

  insert_when_ready: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    insert_valid |-> !clear_busy && !clear_start && !read_valid && !bist_mode
  );

  read_when_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    read_valid |-> !busy && !clear_busy
  );

  clear_when_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
    clear_start |-> !busy
  );

  // Heap order at every decision. The node left at a position ranks at least
  // as high as both children, forwarded values included, and no higher than
  // the parent written one cycle before.
  for (genvar k = 0; k < LEVELS - 1; k++) begin : g_order_children
    heap_order_children: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
      stage_valid[k] |->
        node_write[k][NODE_WIDTH-1:SLOT_WIDTH] >= child_left[k][NODE_WIDTH-1:SLOT_WIDTH] &&
        node_write[k][NODE_WIDTH-1:SLOT_WIDTH] >= child_right[k][NODE_WIDTH-1:SLOT_WIDTH]
    );
  end

  logic [NODE_WIDTH-1:0] parent_node [1:LEVELS-1];

  for (genvar k = 1; k < LEVELS; k++) begin : g_order_parent
    if (k < FLOP_LEVELS + 1) begin : g_flop_parent
      assign parent_node[k] = flop_node[2 ** (k - 1) - 1 + 32'(stage_path[k] >> 1)];
    end else if (k == 7) begin : g_level6_parent
      assign parent_node[k] = l6_hold_node;
    end else begin : g_level7_parent
      assign parent_node[k] = l7_hold_node;
    end

    heap_order_parent: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || pin_reset_n !== 1'b1)
      stage_valid[k] |->
        parent_node[k][NODE_WIDTH-1:SLOT_WIDTH] >= node_write[k][NODE_WIDTH-1:SLOT_WIDTH]
    );
  end

endmodule
