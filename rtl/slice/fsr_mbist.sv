// March C- memory BIST
module fsr_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         start,
  output logic         done,
  output logic         fail,
  output logic         running,
  output logic [3:0]   table_bist_ce,
  output logic [3:0]   table_bist_we,
  output logic [7:0]   table_bist_addr,
  output logic [127:0] table_bist_wdata,
  input  logic [511:0] table_bist_rdata,
  output logic [1:0]   l6_bist_ce,
  output logic [1:0]   l6_bist_we,
  output logic [4:0]   l6_bist_addr,
  output logic [45:0]  l6_bist_wdata,
  input  logic [91:0]  l6_bist_rdata,
  output logic [1:0]   l7_bist_ren,
  output logic [5:0]   l7_bist_raddr,
  output logic [1:0]   l7_bist_wen,
  output logic [5:0]   l7_bist_waddr,
  output logic [63:0]  l7_bist_wdata,
  input  logic [127:0] l7_bist_rdata,
  output logic [1:0]   l8_bist_ce,
  output logic [1:0]   l8_bist_we,
  output logic [6:0]   l8_bist_addr,
  output logic [63:0]  l8_bist_wdata,
  input  logic [127:0] l8_bist_rdata
);

  // Elements of March C-, one operation a cycle:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;

  logic        sequencing;
  logic [2:0]  element;
  logic        second_op;
  logic [7:0]  address;
  logic [1:0]  flush_count;
  logic        two_ops;
  logic        descending;
  logic        read_op;
  logic        data_value;
  logic        last_address;
  logic        start_run;

  logic        table_enable;
  logic        l6_enable;
  logic        l7_enable;
  logic        l8_enable;
  logic        op_write;
  logic        op_data;
  logic [7:0]  op_address;

  logic        table_check;
  logic        l6_check;
  logic        l7_check;
  logic        l8_check;
  logic        check_value;
  logic [9:0]  mismatch_next;
  logic [9:0]  mismatch;

  // decode the current operation
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = element >= 3'd3;
  assign read_op = (element != 3'd0) && !second_op;
  assign data_value = read_op ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign start_run = start && !running;

  // step through elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      sequencing <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'h00;
      flush_count <= 2'd0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start_run) begin
      sequencing <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'h00;
      running <= 1'b1;
      done <= 1'b0;
    end else if (sequencing) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else if (!last_address) begin
        second_op <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == LAST_ELEMENT) begin
        second_op <= 1'b0;
        sequencing <= 1'b0;
        flush_count <= FLUSH_CYCLES;
      end else begin
        second_op <= 1'b0;
        element <= element + 3'd1;
        address <= (element >= 3'd2) ? 8'hFF : 8'h00;
      end
    end else if (running) begin
      if (flush_count == 2'd0) begin
        running <= 1'b0;
        done <= 1'b1;
      end else begin
        flush_count <= flush_count - 2'd1;
      end
    end
  end

  // Register the operation for each macro group. A group sits out the
  // addresses beyond its depth, so every macro sees a March of its own size.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      table_enable <= 1'b0;
      l6_enable <= 1'b0;
      l7_enable <= 1'b0;
      l8_enable <= 1'b0;
    end else begin
      table_enable <= sequencing;
      l6_enable <= sequencing && (address[7:5] == 3'd0);
      l7_enable <= sequencing && (address[7:6] == 2'd0);
      l8_enable <= sequencing && !address[7];
    end
  end

  always_ff @(posedge clk) begin
    op_write <= !read_op;
    op_data <= data_value;
    op_address <= address;
  end

  // drive the macros' BIST ports
  assign table_bist_ce = {4{table_enable}};
  assign table_bist_we = {4{table_enable && op_write}};
  assign table_bist_addr = op_address;
  assign table_bist_wdata = {128{op_data}};

  assign l6_bist_ce = {2{l6_enable}};
  assign l6_bist_we = {2{l6_enable && op_write}};
  assign l6_bist_addr = op_address[4:0];
  assign l6_bist_wdata = {46{op_data}};

  assign l7_bist_ren = {2{l7_enable && !op_write}};
  assign l7_bist_raddr = op_address[5:0];
  assign l7_bist_wen = {2{l7_enable && op_write}};
  assign l7_bist_waddr = op_address[5:0];
  assign l7_bist_wdata = {64{op_data}};

  assign l8_bist_ce = {2{l8_enable}};
  assign l8_bist_we = {2{l8_enable && op_write}};
  assign l8_bist_addr = op_address[6:0];
  assign l8_bist_wdata = {64{op_data}};

  // follow each read to the cycle its data leave the macros
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      table_check <= 1'b0;
      l6_check <= 1'b0;
      l7_check <= 1'b0;
      l8_check <= 1'b0;
    end else begin
      table_check <= table_enable && !op_write;
      l6_check <= l6_enable && !op_write;
      l7_check <= l7_enable && !op_write;
      l8_check <= l8_enable && !op_write;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= op_data;
  end

  // compare every macro's word with the background
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mismatch_next[bank] = table_check && (table_bist_rdata[128*bank +: 128] != {128{check_value}});
    end
    for (int side = 0; side < 2; side++) begin
      mismatch_next[4 + side] = l6_check && (l6_bist_rdata[46*side +: 46] != {46{check_value}});
      mismatch_next[6 + side] = l7_check && (l7_bist_rdata[64*side +: 64] != {64{check_value}});
      mismatch_next[8 + side] = l8_check && (l8_bist_rdata[64*side +: 64] != {64{check_value}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      mismatch <= 10'd0;
    end else begin
      mismatch <= mismatch_next;
    end
  end

  // sticky fail, cleared by a new run
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      fail <= 1'b0;
    end else if (start_run) begin
      fail <= 1'b0;
    end else if (mismatch != 10'd0) begin
      fail <= 1'b1;
    end
  end

endmodule
