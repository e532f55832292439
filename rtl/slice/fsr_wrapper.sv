// Slice test wrapper
module fsr_wrapper (
  input  logic         wrck,
  input  logic         wrstn,
  input  logic         selectwir,
  input  logic         shiftwr,
  input  logic         capturewr,
  input  logic         updatewr,
  input  logic         wsi,
  output logic         wso,
  input  logic [346:0] boundary_capture,
  output logic         mbist_select,
  output logic         start_toggle,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic         mbist_running
);

  localparam logic [2:0] WS_BYPASS = 3'b000;
  localparam logic [2:0] WS_SAMPLE = 3'b001;
  localparam logic [2:0] WS_MBIST = 3'b010;

  logic [2:0] wir_shift;
  logic [2:0] instruction;
  logic sample_selected;
  logic mbist_selected;
  logic bypass_selected;
  logic wby;
  logic [346:0] wbr;
  logic [3:0] mbist_register;
  logic [2:0] status_synced;
  logic data_capture;
  logic data_shift;

  // instruction register
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wir_shift <= WS_BYPASS;
    end else if (selectwir && capturewr) begin
      wir_shift <= instruction;
    end else if (selectwir && shiftwr) begin
      wir_shift <= {wsi, wir_shift[2:1]};
    end
  end

  always_ff @(negedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      instruction <= WS_BYPASS;
    end else if (selectwir && updatewr) begin
      instruction <= wir_shift;
    end
  end

  // Keep the mode select in a flop of its own: it crosses into clk, and a
  // decode of the three instruction bits could glitch on an update.
  always_ff @(negedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      mbist_select <= 1'b0;
    end else if (selectwir && updatewr) begin
      mbist_select <= wir_shift == WS_MBIST;
    end
  end

  assign sample_selected = instruction == WS_SAMPLE;
  assign mbist_selected = instruction == WS_MBIST;
  assign bypass_selected = !sample_selected && !mbist_selected;
  assign data_capture = !selectwir && capturewr;
  assign data_shift = !selectwir && shiftwr;

  // bypass register
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      wby <= 1'b0;
    end else if (bypass_selected && data_capture) begin
      wby <= 1'b0;
    end else if (bypass_selected && data_shift) begin
      wby <= wsi;
    end
  end

  // boundary register, observe only
  always_ff @(posedge wrck) begin
    if (sample_selected && data_capture) begin
      wbr <= boundary_capture;
    end else if (sample_selected && data_shift) begin
      wbr <= {wsi, wbr[346:1]};
    end
  end

  // bring the BIST status into wrck
  fsr_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (wrck),
    .data_in  ({mbist_running, mbist_fail, mbist_done}),
    .data_out (status_synced)
  );

  // MBIST register
  always_ff @(posedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      mbist_register <= 4'b0000;
    end else if (mbist_selected && data_capture) begin
      mbist_register <= {status_synced, 1'b0};
    end else if (mbist_selected && data_shift) begin
      mbist_register <= {wsi, mbist_register[3:1]};
    end
  end

  always_ff @(negedge wrck or negedge wrstn) begin
    if (!wrstn) begin
      start_toggle <= 1'b0;
    end else if (mbist_selected && !selectwir && updatewr && mbist_register[0]) begin
      start_toggle <= !start_toggle;
    end
  end

  // serial output
  always_comb begin
    if (selectwir) begin
      wso = wir_shift[0];
    end else if (sample_selected) begin
      wso = wbr[0];
    end else if (mbist_selected) begin
      wso = mbist_register[0];
    end else begin
      wso = wby;
    end
  end

endmodule
