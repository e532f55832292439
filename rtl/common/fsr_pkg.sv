// Tomtit-FSR shared constants
package fsr_pkg;

  // lane word: {kind[1:0], fingerprint[63:0], bytes[15:0], weight[7:0]}
  localparam int LANE_WIDTH = 90;
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  // slice records
  localparam int RECORD_WIDTH = 160;
  localparam logic [3:0] RECORD_FLOW = 4'h1;
  localparam logic [3:0] RECORD_STATUS0 = 4'h2;
  localparam logic [3:0] RECORD_STATUS1 = 4'h3;

  // heap nodes: {rank[35:0], slot[9:0]}
  localparam int RANK_WIDTH = 36;
  localparam int SLOT_WIDTH = 10;
  localparam int NODE_WIDTH = 46;
  localparam logic [35:0] RANK_EMPTY = '1;

  // table words: {signature[11:0], bytes[39:0], packets[23:0], tag[51:0]}
  localparam int TAG_WIDTH = 52;
  localparam int PACKETS_WIDTH = 24;
  localparam int BYTES_WIDTH = 40;
  localparam int SIGNATURE_WIDTH = 12;
  localparam int WORD_WIDTH = 128;

  // input queue and lane credits
  localparam int QUEUE_DEPTH = 32;
  localparam int LANE_CREDITS = 16;

  // rank unit latency, queue read to table stage 0 input
  localparam int RANK_LATENCY = 18;

  // cycles the top holds its inputs for a slice clear
  localparam int CLEAR_WAIT_CYCLES = 256;

endpackage
