// Test access port
module fsr_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic wrstn,
  output logic selectwir,
  output logic shiftwr,
  output logic capturewr,
  output logic updatewr,
  output logic chain_in,
  input  logic chain_out,
  input  logic [3:0] revision
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_WIR_ACCESS = 4'b0010;
  localparam logic [3:0] IR_WDR_ACCESS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  // IDCODE below the version, which comes from the revision input
  localparam logic [27:0] IDCODE_PART = 28'hF5A_0001;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [31:0] idcode_shift;
  logic bypass;
  logic wrapper_access;
  logic dr_serial;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update the instruction on the falling edge, as the standard asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      selectwir <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      selectwir <= 1'b0;
    end else if (state == UPDATE_IR) begin
      selectwir <= ir_shift == IR_WIR_ACCESS;
    end
  end

  assign wrapper_access = (instruction == IR_WIR_ACCESS) || (instruction == IR_WDR_ACCESS);

  // identification and bypass registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= {revision, IDCODE_PART};
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // wrapper serial port
  // Decode the controls from the next state into flops, so that every
  // wrapper sees clean levels that change just after the rising edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wrstn <= 1'b0;
      capturewr <= 1'b0;
      shiftwr <= 1'b0;
      updatewr <= 1'b0;
    end else begin
      wrstn <= next_state != TEST_LOGIC_RESET;
      capturewr <= wrapper_access && (next_state == CAPTURE_DR);
      shiftwr <= wrapper_access && (next_state == SHIFT_DR);
      updatewr <= wrapper_access && (next_state == UPDATE_DR);
    end
  end

  assign chain_in = tdi;

  // serial output
  always_comb begin
    case (instruction)
      IR_IDCODE:     dr_serial = idcode_shift[0];
      IR_WIR_ACCESS: dr_serial = chain_out;
      IR_WDR_ACCESS: dr_serial = chain_out;
      default:       dr_serial = bypass;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_serial;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
