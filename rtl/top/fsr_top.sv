// Tomtit-FSR top
module fsr_top (
  input  logic         clk,
  input  logic         rst_n,

  // MAC 0
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [319:0] desc0_data,

  // MAC 1
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [319:0] desc1_data,

  // report stream
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [255:0] rpt_tdata,
  output logic         rpt_tlast,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // The notice between the ends takes four spine hops. Each end's
  // descriptors take three to the centre, and messages take two between
  // the centre and the report unit.
  localparam int CROSSING_STAGES = 4;
  localparam int CENTRE_STAGES = 3;
  localparam int FEED_STAGES = 2;
  localparam int REPLY_POINTER = 2;

  // synchronize the core reset for the centre and for each end
  // Each end has a synchronizer of its own, which clears the ready and tvalid
  // port registers as rst_n asserts, so no reset wire crosses the die to them.
  logic [5:0] reset_n;
  logic       steer_reset_n;
  logic       config_reset_n;
  logic [3:0] column_reset_n;
  logic       left_port_enable;
  logic [2:0] left_reset_n;
  logic       right_port_enable;
  logic [1:0] right_reset_n;

  // The centre's outputs also clear with rst_n, so the slices and the centre
  // units are in reset as soon as the pin falls instead of running two cycles
  // on the state their flops start in. The end synchronizers keep registered
  // outputs, because their copies are placed at the die's ends, out of reach
  // of the bound on rst_n.
  fsr_reset_sync #(
    .OUTPUTS       (6),
    .CLEAR_OUTPUTS (1'b1)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (),
    .reset_n     (reset_n)
  );

  assign steer_reset_n = reset_n[0];
  assign config_reset_n = reset_n[1];
  assign column_reset_n = reset_n[5:2];

  fsr_reset_sync #(
    .OUTPUTS (3)
  ) u_reset_left (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (left_port_enable),
    .reset_n     (left_reset_n)
  );

  fsr_reset_sync #(
    .OUTPUTS (2)
  ) u_reset_right (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (right_port_enable),
    .reset_n     (right_reset_n)
  );

  // take descriptors at both ends
  logic         left_hold;
  logic         right_hold;
  logic [65:0]  left_notice;
  logic [65:0]  right_notice;
  logic [65:0]  left_notice_far;
  logic [65:0]  right_notice_far;

  logic         left_line_valid;
  logic [2:0]   left_line_op;
  logic [127:0] left_line_key;
  logic [15:0]  left_line_bytes;
  logic [2:0]   left_line_class;
  logic [63:0]  left_seed;
  logic [63:0]  left_weights;
  logic         right_line_valid;
  logic [2:0]   right_line_op;
  logic [127:0] right_line_key;
  logic [15:0]  right_line_bytes;
  logic [2:0]   right_line_class;
  logic [63:0]  right_seed;
  logic [63:0]  right_weights;

  logic         left_hash_valid;
  logic [90:0]  left_hash_entry;
  logic         right_hash_valid;
  logic [90:0]  right_hash_entry;

  // desc1 comes after desc0 of the same cycle, so the left end applies
  // right-end notices one cycle later than the right end applies left ones.
  fsr_ingress #(
    .CROSSING_STAGES (CROSSING_STAGES),
    .NOTICE_DELAY    (1)
  ) u_ingress0 (
    .clk                (clk),
    .rst_n              (left_reset_n[0]),
    .scan_en            (scan_en),
    .port_enable        (left_port_enable),
    .desc_valid         (desc0_valid),
    .desc_ready         (desc0_ready),
    .desc_data          (desc0_data),
    .hold               (left_hold),
    .notice_out_valid   (left_notice[0]),
    .notice_out_weights (left_notice[1]),
    .notice_out_payload (left_notice[65:2]),
    .notice_in_valid    (right_notice_far[0]),
    .notice_in_weights  (right_notice_far[1]),
    .notice_in_payload  (right_notice_far[65:2]),
    .line_valid         (left_line_valid),
    .line_op            (left_line_op),
    .line_key           (left_line_key),
    .line_bytes         (left_line_bytes),
    .line_class         (left_line_class),
    .seed               (left_seed),
    .weights            (left_weights)
  );

  fsr_hash u_hash0 (
    .clk             (clk),
    .rst_n           (left_reset_n[1]),
    .scan_en         (scan_en),
    .in_valid        (left_line_valid),
    .in_op           (left_line_op),
    .in_key          (left_line_key),
    .in_bytes        (left_line_bytes),
    .in_class        (left_line_class),
    .seed            (left_seed),
    .weights         (left_weights),
    .out_valid       (left_hash_valid),
    .out_op          (left_hash_entry[90:88]),
    .out_fingerprint (left_hash_entry[87:24]),
    .out_bytes       (left_hash_entry[23:8]),
    .out_weight      (left_hash_entry[7:0])
  );

  fsr_ingress #(
    .CROSSING_STAGES (CROSSING_STAGES),
    .NOTICE_DELAY    (0)
  ) u_ingress1 (
    .clk                (clk),
    .rst_n              (right_reset_n[0]),
    .scan_en            (scan_en),
    .port_enable        (right_port_enable),
    .desc_valid         (desc1_valid),
    .desc_ready         (desc1_ready),
    .desc_data          (desc1_data),
    .hold               (right_hold),
    .notice_out_valid   (right_notice[0]),
    .notice_out_weights (right_notice[1]),
    .notice_out_payload (right_notice[65:2]),
    .notice_in_valid    (left_notice_far[0]),
    .notice_in_weights  (left_notice_far[1]),
    .notice_in_payload  (left_notice_far[65:2]),
    .line_valid         (right_line_valid),
    .line_op            (right_line_op),
    .line_key           (right_line_key),
    .line_bytes         (right_line_bytes),
    .line_class         (right_line_class),
    .seed               (right_seed),
    .weights            (right_weights)
  );

  fsr_hash u_hash1 (
    .clk             (clk),
    .rst_n           (right_reset_n[1]),
    .scan_en         (scan_en),
    .in_valid        (right_line_valid),
    .in_op           (right_line_op),
    .in_key          (right_line_key),
    .in_bytes        (right_line_bytes),
    .in_class        (right_line_class),
    .seed            (right_seed),
    .weights         (right_weights),
    .out_valid       (right_hash_valid),
    .out_op          (right_hash_entry[90:88]),
    .out_fingerprint (right_hash_entry[87:24]),
    .out_bytes       (right_hash_entry[23:8]),
    .out_weight      (right_hash_entry[7:0])
  );

  // carry notices across the die
  fsr_valid_pipe #(
    .WIDTH      (66),
    .STAGES     (CROSSING_STAGES)
  ) u_notice_rightward (
    .clk      (clk),
    .scan_en  (scan_en),
    .data_in  (left_notice),
    .data_out (left_notice_far)
  );

  fsr_valid_pipe #(
    .WIDTH      (66),
    .STAGES     (CROSSING_STAGES)
  ) u_notice_leftward (
    .clk      (clk),
    .scan_en  (scan_en),
    .data_in  (right_notice),
    .data_out (right_notice_far)
  );

  // bring both ends to the centre
  logic        centre_valid0;
  logic [90:0] centre_entry0;
  logic        centre_valid1;
  logic [90:0] centre_entry1;

  fsr_spine_pipe #(
    .WIDTH      (92),
    .STAGES     (CENTRE_STAGES)
  ) u_feed0 (
    .clk      (clk),
    .data_in  ({left_hash_entry, left_hash_valid}),
    .data_out ({centre_entry0, centre_valid0})
  );

  fsr_spine_pipe #(
    .WIDTH      (92),
    .STAGES     (CENTRE_STAGES)
  ) u_feed1 (
    .clk      (clk),
    .data_in  ({right_hash_entry, right_hash_valid}),
    .data_out ({centre_entry1, centre_valid1})
  );

  // steer pairs onto the lanes
  logic [7:0]  lane0_valid;
  logic [89:0] lane0_data;
  logic [7:0]  lane1_valid;
  logic [89:0] lane1_data;
  logic [7:0]  lane0_credit;
  logic [7:0]  lane1_credit;
  logic        run;
  logic        end_pending;
  logic        reply_ready;
  logic        hold_request;
  logic [5:0]  waiting;
  logic        entry_done;
  logic [1:0]  packets_issued;
  logic        config_fire;
  logic [2:0]  config_op;
  logic [63:0] config_payload;
  logic        status_fire;
  logic [2:0]  status_slice;
  logic        marker_fire;
  logic        hold;

  fsr_steer u_steer (
    .clk            (clk),
    .rst_n          (steer_reset_n),
    .pin_reset_n    (rst_n),
    .scan_en        (scan_en),
    .in_valid0      (centre_valid0),
    .in_entry0      (centre_entry0),
    .in_valid1      (centre_valid1),
    .in_entry1      (centre_entry1),
    .lane0_valid    (lane0_valid),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_data     (lane1_data),
    .lane0_credit   (lane0_credit),
    .lane1_credit   (lane1_credit),
    .run            (run),
    .end_pending    (end_pending),
    .reply_ready    (reply_ready),
    .hold_request   (hold_request),
    .waiting        (waiting),
    .entry_done     (entry_done),
    .packets_issued (packets_issued),
    .config_fire    (config_fire),
    .config_op      (config_op),
    .config_payload (config_payload),
    .status_fire    (status_fire),
    .status_slice   (status_slice),
    .marker_fire    (marker_fire),
    .hold           (hold)
  );

  logic        message_valid;
  logic [1:0]  message_kind;
  logic [7:0]  message_address;
  logic [63:0] message_data;
  logic        trailer_done;
  logic        reply_return;

  // revision of the ID register and IDCODE
  logic [3:0] revision;

  fsr_revision u_revision (
    .revision (revision)
  );

  // keep configuration and intervals
  fsr_config #(
    .REPLY_SLOTS (1 << REPLY_POINTER)
  ) u_config (
    .clk             (clk),
    .rst_n           (config_reset_n),
    .scan_en         (scan_en),
    .packets_issued  (packets_issued),
    .config_fire     (config_fire),
    .config_op       (config_op),
    .config_payload  (config_payload),
    .status_fire     (status_fire),
    .status_slice    (status_slice),
    .marker_fire     (marker_fire),
    .waiting         (waiting),
    .entry_done      (entry_done),
    .run             (run),
    .end_pending     (end_pending),
    .reply_ready     (reply_ready),
    .hold_request    (hold_request),
    .message_valid   (message_valid),
    .message_kind    (message_kind),
    .message_address (message_address),
    .message_data    (message_data),
    .trailer_done    (trailer_done),
    .reply_return    (reply_return),
    .revision        (revision)
  );

  // return the hold to both ends
  fsr_spine_pipe #(
    .WIDTH      (1),
    .STAGES     (1)
  ) u_hold_left (
    .clk      (clk),
    .data_in  (hold),
    .data_out (left_hold)
  );

  fsr_spine_pipe #(
    .WIDTH      (1),
    .STAGES     (1)
  ) u_hold_right (
    .clk      (clk),
    .data_in  (hold),
    .data_out (right_hold)
  );

  // link the centre with the report unit
  logic        report_message_valid;
  logic [1:0]  report_message_kind;
  logic [7:0]  report_message_address;
  logic [63:0] report_message_data;
  logic        report_trailer_done;
  logic        report_reply_return;

  // The message pipe stays on the free clock. Its payload changes only with a
  // message, but its gated stages, close together and each behind its own
  // gate, left the worst hold path of the top at +2.7 ps at FF.
  fsr_spine_pipe #(
    .WIDTH      (75),
    .STAGES     (FEED_STAGES)
  ) u_message_pipe (
    .clk      (clk),
    .data_in  ({message_data, message_address, message_kind, message_valid}),
    .data_out ({report_message_data, report_message_address, report_message_kind, report_message_valid})
  );

  fsr_spine_pipe #(
    .WIDTH      (2),
    .STAGES     (FEED_STAGES)
  ) u_return_pipe (
    .clk      (clk),
    .data_in  ({report_reply_return, report_trailer_done}),
    .data_out ({reply_return, trailer_done})
  );

  // repeat lanes and merge reports per column
  logic [3:0][1:0]        column_lane0_valid;
  logic [89:0]            column_lane0_data [4];
  logic [3:0][1:0]        column_lane1_valid;
  logic [89:0]            column_lane1_data [4];
  logic [3:0][1:0]        column_lane0_credit;
  logic [3:0][1:0]        column_lane1_credit;
  logic [3:0][1:0]        column_credit0;
  logic [3:0][1:0]        column_credit1;
  logic [3:0][1:0]        column_out_valid;
  logic [3:0][1:0]        column_out_ready;
  logic [3:0][1:0][159:0] column_out_data;
  logic [3:0][1:0]        column_out_last;
  logic [4:0]             grant_slot;
  logic [4:0][2:0]        grant_slice;
  logic [4:0]             chain_valid;
  logic [4:0]             chain_slot;
  logic [4:0]             chain_last;
  logic [4:0][159:0]      chain_data;

  assign chain_valid[4] = 1'b0;
  assign chain_slot[4] = 1'b0;
  assign chain_last[4] = 1'b0;
  assign chain_data[4] = 160'b0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    fsr_column #(
      .COLUMN (c)
    ) u_column (
      .clk                (clk),
      .rst_n              (column_reset_n[c]),
      .pin_reset_n        (rst_n),
      .lane0_valid_in     ({lane0_valid[c+4], lane0_valid[c]}),
      .lane0_data_in      (lane0_data),
      .lane1_valid_in     ({lane1_valid[c+4], lane1_valid[c]}),
      .lane1_data_in      (lane1_data),
      .lane0_credit_out   (column_credit0[c]),
      .lane1_credit_out   (column_credit1[c]),
      .grant_slot_in      (grant_slot[c]),
      .grant_slice_in     (grant_slice[c]),
      .grant_slot_out     (grant_slot[c+1]),
      .grant_slice_out    (grant_slice[c+1]),
      .chain_valid_in     (chain_valid[c+1]),
      .chain_slot_in      (chain_slot[c+1]),
      .chain_last_in      (chain_last[c+1]),
      .chain_data_in      (chain_data[c+1]),
      .chain_valid_out    (chain_valid[c]),
      .chain_slot_out     (chain_slot[c]),
      .chain_last_out     (chain_last[c]),
      .chain_data_out     (chain_data[c]),
      .slice_lane0_valid  (column_lane0_valid[c]),
      .slice_lane0_data   (column_lane0_data[c]),
      .slice_lane1_valid  (column_lane1_valid[c]),
      .slice_lane1_data   (column_lane1_data[c]),
      .slice_lane0_credit (column_lane0_credit[c]),
      .slice_lane1_credit (column_lane1_credit[c]),
      .slice_out_valid    (column_out_valid[c]),
      .slice_out_ready    (column_out_ready[c]),
      .slice_out_data     (column_out_data[c]),
      .slice_out_last     (column_out_last[c])
    );

    assign lane0_credit[c] = column_credit0[c][0];
    assign lane0_credit[c+4] = column_credit0[c][1];
    assign lane1_credit[c] = column_credit1[c][0];
    assign lane1_credit[c+4] = column_credit1[c][1];
  end

  // send reports from the left end
  fsr_report #(
    .REPLY_POINTER (REPLY_POINTER)
  ) u_report (
    .clk             (clk),
    .rst_n           (left_reset_n[2]),
    .pin_reset_n     (rst_n),
    .scan_en         (scan_en),
    .port_enable     (left_port_enable),
    .message_valid   (report_message_valid),
    .message_kind    (report_message_kind),
    .message_address (report_message_address),
    .message_data    (report_message_data),
    .trailer_done    (report_trailer_done),
    .reply_return    (report_reply_return),
    .grant_slot      (grant_slot[0]),
    .grant_slice     (grant_slice[0]),
    .chain_valid     (chain_valid[0]),
    .chain_slot      (chain_slot[0]),
    .chain_last      (chain_last[0]),
    .chain_data      (chain_data[0]),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .rpt_tdata       (rpt_tdata),
    .rpt_tlast       (rpt_tlast)
  );

  // chain the wrappers, slice 0 next to tdo
  logic       wrstn;
  logic       selectwir;
  logic       shiftwr;
  logic       capturewr;
  logic       updatewr;
  logic [8:0] wrapper_chain;

  fsr_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .wrstn     (wrstn),
    .selectwir (selectwir),
    .shiftwr   (shiftwr),
    .capturewr (capturewr),
    .updatewr  (updatewr),
    .chain_in  (wrapper_chain[8]),
    .chain_out (wrapper_chain[0]),
    .revision  (revision)
  );

  // Top chain j enters slice j/4 at chain 4*(j%4), runs through four slice
  // chains in turn and leaves from the fourth.
  logic [15:0] slice_scan_in [8];
  logic [15:0] slice_scan_out [8];

  for (genvar j = 0; j < 32; j++) begin : g_scan
    localparam int SLICE = j / 4;
    localparam int FIRST = 4 * (j % 4);

    assign slice_scan_in[SLICE][FIRST] = scan_in[j];
    assign slice_scan_in[SLICE][FIRST+1] = slice_scan_out[SLICE][FIRST];
    assign slice_scan_in[SLICE][FIRST+2] = slice_scan_out[SLICE][FIRST+1];
    assign slice_scan_in[SLICE][FIRST+3] = slice_scan_out[SLICE][FIRST+2];
    assign scan_out[j] = slice_scan_out[SLICE][FIRST+3];
  end

  // place the eight slices
  fsr_slice u_slice0 (
    .clk          (clk),
    .rst_n        (column_reset_n[0]),
    .lane0_valid  (column_lane0_valid[0][0]),
    .lane0_data   (column_lane0_data[0]),
    .lane1_valid  (column_lane1_valid[0][0]),
    .lane1_data   (column_lane1_data[0]),
    .lane0_credit (column_lane0_credit[0][0]),
    .lane1_credit (column_lane1_credit[0][0]),
    .out_valid    (column_out_valid[0][0]),
    .out_ready    (column_out_ready[0][0]),
    .out_data     (column_out_data[0][0]),
    .out_last     (column_out_last[0][0]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[1]),
    .wso          (wrapper_chain[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  fsr_slice u_slice1 (
    .clk          (clk),
    .rst_n        (column_reset_n[1]),
    .lane0_valid  (column_lane0_valid[1][0]),
    .lane0_data   (column_lane0_data[1]),
    .lane1_valid  (column_lane1_valid[1][0]),
    .lane1_data   (column_lane1_data[1]),
    .lane0_credit (column_lane0_credit[1][0]),
    .lane1_credit (column_lane1_credit[1][0]),
    .out_valid    (column_out_valid[1][0]),
    .out_ready    (column_out_ready[1][0]),
    .out_data     (column_out_data[1][0]),
    .out_last     (column_out_last[1][0]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[2]),
    .wso          (wrapper_chain[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  fsr_slice u_slice2 (
    .clk          (clk),
    .rst_n        (column_reset_n[2]),
    .lane0_valid  (column_lane0_valid[2][0]),
    .lane0_data   (column_lane0_data[2]),
    .lane1_valid  (column_lane1_valid[2][0]),
    .lane1_data   (column_lane1_data[2]),
    .lane0_credit (column_lane0_credit[2][0]),
    .lane1_credit (column_lane1_credit[2][0]),
    .out_valid    (column_out_valid[2][0]),
    .out_ready    (column_out_ready[2][0]),
    .out_data     (column_out_data[2][0]),
    .out_last     (column_out_last[2][0]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[3]),
    .wso          (wrapper_chain[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  fsr_slice u_slice3 (
    .clk          (clk),
    .rst_n        (column_reset_n[3]),
    .lane0_valid  (column_lane0_valid[3][0]),
    .lane0_data   (column_lane0_data[3]),
    .lane1_valid  (column_lane1_valid[3][0]),
    .lane1_data   (column_lane1_data[3]),
    .lane0_credit (column_lane0_credit[3][0]),
    .lane1_credit (column_lane1_credit[3][0]),
    .out_valid    (column_out_valid[3][0]),
    .out_ready    (column_out_ready[3][0]),
    .out_data     (column_out_data[3][0]),
    .out_last     (column_out_last[3][0]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[4]),
    .wso          (wrapper_chain[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

  fsr_slice u_slice4 (
    .clk          (clk),
    .rst_n        (column_reset_n[0]),
    .lane0_valid  (column_lane0_valid[0][1]),
    .lane0_data   (column_lane0_data[0]),
    .lane1_valid  (column_lane1_valid[0][1]),
    .lane1_data   (column_lane1_data[0]),
    .lane0_credit (column_lane0_credit[0][1]),
    .lane1_credit (column_lane1_credit[0][1]),
    .out_valid    (column_out_valid[0][1]),
    .out_ready    (column_out_ready[0][1]),
    .out_data     (column_out_data[0][1]),
    .out_last     (column_out_last[0][1]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[5]),
    .wso          (wrapper_chain[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[4]),
    .scan_out     (slice_scan_out[4])
  );

  fsr_slice u_slice5 (
    .clk          (clk),
    .rst_n        (column_reset_n[1]),
    .lane0_valid  (column_lane0_valid[1][1]),
    .lane0_data   (column_lane0_data[1]),
    .lane1_valid  (column_lane1_valid[1][1]),
    .lane1_data   (column_lane1_data[1]),
    .lane0_credit (column_lane0_credit[1][1]),
    .lane1_credit (column_lane1_credit[1][1]),
    .out_valid    (column_out_valid[1][1]),
    .out_ready    (column_out_ready[1][1]),
    .out_data     (column_out_data[1][1]),
    .out_last     (column_out_last[1][1]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[6]),
    .wso          (wrapper_chain[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[5]),
    .scan_out     (slice_scan_out[5])
  );

  fsr_slice u_slice6 (
    .clk          (clk),
    .rst_n        (column_reset_n[2]),
    .lane0_valid  (column_lane0_valid[2][1]),
    .lane0_data   (column_lane0_data[2]),
    .lane1_valid  (column_lane1_valid[2][1]),
    .lane1_data   (column_lane1_data[2]),
    .lane0_credit (column_lane0_credit[2][1]),
    .lane1_credit (column_lane1_credit[2][1]),
    .out_valid    (column_out_valid[2][1]),
    .out_ready    (column_out_ready[2][1]),
    .out_data     (column_out_data[2][1]),
    .out_last     (column_out_last[2][1]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[7]),
    .wso          (wrapper_chain[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[6]),
    .scan_out     (slice_scan_out[6])
  );

  fsr_slice u_slice7 (
    .clk          (clk),
    .rst_n        (column_reset_n[3]),
    .lane0_valid  (column_lane0_valid[3][1]),
    .lane0_data   (column_lane0_data[3]),
    .lane1_valid  (column_lane1_valid[3][1]),
    .lane1_data   (column_lane1_data[3]),
    .lane0_credit (column_lane0_credit[3][1]),
    .lane1_credit (column_lane1_credit[3][1]),
    .out_valid    (column_out_valid[3][1]),
    .out_ready    (column_out_ready[3][1]),
    .out_data     (column_out_data[3][1]),
    .out_last     (column_out_last[3][1]),
    .wrck         (tck),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wrapper_chain[8]),
    .wso          (wrapper_chain[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[7]),
    .scan_out     (slice_scan_out[7])
  );

endmodule
