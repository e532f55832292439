// Phase of the heap insertions
module insert_phase_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [89:0]  head_data,
  input  logic         head_lane,
  input  logic         heap_busy,
  input  logic         drain_busy,
  input  logic         status_done,
  input  logic         mbist_hold,
  input  logic [45:0]  root,
  input  logic         clear,
  input  logic         drain_read_valid,
  input  logic [9:0]   drain_read_slot,
  input  logic         bist_mode
);

  logic         read_enable;
  logic         issue_valid;
  logic [63:0]  issue_fingerprint;
  logic [15:0]  issue_bytes;
  logic [7:0]   issue_weight;
  logic         issue_weight_zero;
  logic         issue_second;
  logic         phase;
  logic         table_busy;
  logic         drain_request;
  logic         status_request;
  logic         status_select;
  logic         core_idle;
  logic         rank_valid;
  logic         rank_second;
  logic [35:0]  rank;
  logic [15:0]  rank_bytes;
  logic [61:0]  rank_pair;
  logic         insert_valid;
  logic [45:0]  insert_node;
  logic [127:0] drain_read_word;
  logic [155:0] status0;
  logic [155:0] status1;
  logic [511:0] table_bist_rdata;

  fsr_slice_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .pin_reset_n       (rst_n),
    .scan_en           (1'b0),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_lane         (head_lane),
    .read_enable       (read_enable),
    .issue_valid       (issue_valid),
    .issue_fingerprint (issue_fingerprint),
    .issue_bytes       (issue_bytes),
    .issue_weight      (issue_weight),
    .issue_weight_zero (issue_weight_zero),
    .issue_second      (issue_second),
    .phase             (phase),
    .table_busy        (table_busy),
    .heap_busy         (heap_busy),
    .drain_busy        (drain_busy),
    .drain_request     (drain_request),
    .status_request    (status_request),
    .status_select     (status_select),
    .status_done       (status_done),
    .mbist_hold        (mbist_hold),
    .core_idle         (core_idle)
  );

  // The job file elaborates the rank unit with PAIR_WIDTH 62, as the slice does.
  fsr_rank u_rank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (issue_valid),
    .in_second      (issue_second),
    .in_fingerprint (issue_fingerprint),
    .in_bytes       (issue_bytes),
    .in_weight      (issue_weight),
    .in_pair        ({issue_weight_zero, issue_fingerprint[60:0]}),
    .out_valid      (rank_valid),
    .out_second     (rank_second),
    .out_rank       (rank),
    .out_bytes      (rank_bytes),
    .out_pair       (rank_pair)
  );

  fsr_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .pin_reset_n      (rst_n),
    .scan_en          (1'b0),
    .phase            (phase),
    .in_valid         (rank_valid),
    .in_rank          (rank),
    .in_fingerprint   (rank_pair[60:0]),
    .in_bytes         (rank_bytes),
    .in_weight_zero   (rank_pair[61]),
    .in_second        (rank_second),
    .busy             (table_busy),
    .root             (root),
    .insert_valid     (insert_valid),
    .insert_node      (insert_node),
    .clear            (clear),
    .drain_read_valid (drain_read_valid),
    .drain_read_slot  (drain_read_slot),
    .drain_read_word  (drain_read_word),
    .status0          (status0),
    .status1          (status1),
    .bist_mode        (bist_mode),
    .table_bist_ce    (4'b0000),
    .table_bist_we    (4'b0000),
    .table_bist_addr  (8'd0),
    .table_bist_wdata (128'd0),
    .table_bist_rdata (table_bist_rdata)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // every insertion comes on phase 0
  always_comb begin
    if (started && insert_valid) begin
      assert (!phase);
    end
  end

  // an insertion is reached
  always_comb begin
    if (started) begin
      cover (insert_valid && rst_n);
    end
  end

endmodule
