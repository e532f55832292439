// Heap banks never kept waiting
module heap_hold_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         insert_valid,
  input  logic [45:0]  insert_node,
  input  logic         read_valid,
  input  logic [8:0]   read_index,
  input  logic         clear_start,
  input  logic         bist_mode
);

  logic [45:0]  root;
  logic         busy;
  logic         read_data_valid;
  logic [45:0]  read_data;
  logic         clear_busy;
  logic [91:0]  l6_bist_rdata;
  logic [127:0] l7_bist_rdata;
  logic [127:0] l8_bist_rdata;

  fsr_heap u_heap (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_reset_n     (rst_n),
    .scan_en         (1'b0),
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
    .l6_bist_ce      (2'b00),
    .l6_bist_we      (2'b00),
    .l6_bist_addr    (5'd0),
    .l6_bist_wdata   (46'd0),
    .l6_bist_rdata   (l6_bist_rdata),
    .l7_bist_ren     (2'b00),
    .l7_bist_raddr   (6'd0),
    .l7_bist_wen     (2'b00),
    .l7_bist_waddr   (6'd0),
    .l7_bist_wdata   (64'd0),
    .l7_bist_rdata   (l7_bist_rdata),
    .l8_bist_ce      (2'b00),
    .l8_bist_we      (2'b00),
    .l8_bist_addr    (7'd0),
    .l8_bist_wdata   (64'd0),
    .l8_bist_rdata   (l8_bist_rdata)
  );

  // The job file ties these to the hold registers and bank reads of levels 6 to 8.
  (* keep *) wire [2:0] hold_valid;
  (* keep *) wire [2:0] bank_read;

  // start in reset, with the scheduler's phase beside it
  logic started = 1'b0;
  logic phase;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // insert on phase 0 only, as insert_phase proves of the slice
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef ANY_PHASE
    if (insert_valid) begin
      assume (!phase);
    end
`endif
  end

  // no write is held over a bank read
  always_comb begin
    if (started) begin
      assert (!(hold_valid[0] && bank_read[0]));
      assert (!(hold_valid[1] && bank_read[1]));
      assert (!(hold_valid[2] && bank_read[2]));
    end
  end

  // a level-7 write is reached
  always_comb begin
    if (started) begin
      cover (hold_valid[1] && rst_n);
    end
  end

endmodule
