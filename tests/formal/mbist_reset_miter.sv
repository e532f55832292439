// MBIST controller against a copy with one mutant
module mbist_reset_miter #(
  parameter int HOLD_CYCLES = 2,
  parameter int RESET_CYCLES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         mbist_select,
  input  logic         start_toggle,
  input  logic         core_idle,
  input  logic [511:0] table_rdata,
  input  logic [91:0]  l6_rdata,
  input  logic [127:0] l7_rdata,
  input  logic [127:0] l8_rdata
);

  logic bist_mode;
  logic bist_start;
  logic mbist_hold;
  logic clear_request;

  fsr_test_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .mbist_select  (mbist_select),
    .start_toggle  (start_toggle),
    .core_idle     (core_idle),
    .mbist_hold    (mbist_hold),
    .bist_mode     (bist_mode),
    .clear_request (clear_request),
    .bist_start    (bist_start)
  );

  // The macros see the BIST port only in mbist mode, so compare the ports
  // through that mux, with the done, fail and running bits of the wrapper.
  // Both copies read the same words: this holds because the ports that the
  // macros see are equal in every cycle, which is what is proved.
  logic [3:0]   reference_table_ce;
  logic [3:0]   reference_table_we;
  logic [7:0]   reference_table_addr;
  logic [127:0] reference_table_wdata;
  logic [1:0]   reference_l6_ce;
  logic [1:0]   reference_l6_we;
  logic [4:0]   reference_l6_addr;
  logic [45:0]  reference_l6_wdata;
  logic [1:0]   reference_l7_ren;
  logic [5:0]   reference_l7_raddr;
  logic [1:0]   reference_l7_wen;
  logic [5:0]   reference_l7_waddr;
  logic [63:0]  reference_l7_wdata;
  logic [1:0]   reference_l8_ce;
  logic [1:0]   reference_l8_we;
  logic [6:0]   reference_l8_addr;
  logic [63:0]  reference_l8_wdata;
  logic [2:0]   reference_status;

  logic [3:0]   mutant_table_ce;
  logic [3:0]   mutant_table_we;
  logic [7:0]   mutant_table_addr;
  logic [127:0] mutant_table_wdata;
  logic [1:0]   mutant_l6_ce;
  logic [1:0]   mutant_l6_we;
  logic [4:0]   mutant_l6_addr;
  logic [45:0]  mutant_l6_wdata;
  logic [1:0]   mutant_l7_ren;
  logic [5:0]   mutant_l7_raddr;
  logic [1:0]   mutant_l7_wen;
  logic [5:0]   mutant_l7_waddr;
  logic [63:0]  mutant_l7_wdata;
  logic [1:0]   mutant_l8_ce;
  logic [1:0]   mutant_l8_we;
  logic [6:0]   mutant_l8_addr;
  logic [63:0]  mutant_l8_wdata;
  logic [2:0]   mutant_status;

  fsr_mbist u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_mode        (bist_mode),
    .start            (bist_start),
    .done             (reference_status[0]),
    .fail             (reference_status[1]),
    .running          (reference_status[2]),
    .table_bist_ce    (reference_table_ce),
    .table_bist_we    (reference_table_we),
    .table_bist_addr  (reference_table_addr),
    .table_bist_wdata (reference_table_wdata),
    .table_bist_rdata (table_rdata),
    .l6_bist_ce       (reference_l6_ce),
    .l6_bist_we       (reference_l6_we),
    .l6_bist_addr     (reference_l6_addr),
    .l6_bist_wdata    (reference_l6_wdata),
    .l6_bist_rdata    (l6_rdata),
    .l7_bist_ren      (reference_l7_ren),
    .l7_bist_raddr    (reference_l7_raddr),
    .l7_bist_wen      (reference_l7_wen),
    .l7_bist_waddr    (reference_l7_waddr),
    .l7_bist_wdata    (reference_l7_wdata),
    .l7_bist_rdata    (l7_rdata),
    .l8_bist_ce       (reference_l8_ce),
    .l8_bist_we       (reference_l8_we),
    .l8_bist_addr     (reference_l8_addr),
    .l8_bist_wdata    (reference_l8_wdata),
    .l8_bist_rdata    (l8_rdata)
  );

  fsr_mbist_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_mode        (bist_mode),
    .start            (bist_start),
    .done             (mutant_status[0]),
    .fail             (mutant_status[1]),
    .running          (mutant_status[2]),
    .table_bist_ce    (mutant_table_ce),
    .table_bist_we    (mutant_table_we),
    .table_bist_addr  (mutant_table_addr),
    .table_bist_wdata (mutant_table_wdata),
    .table_bist_rdata (table_rdata),
    .l6_bist_ce       (mutant_l6_ce),
    .l6_bist_we       (mutant_l6_we),
    .l6_bist_addr     (mutant_l6_addr),
    .l6_bist_wdata    (mutant_l6_wdata),
    .l6_bist_rdata    (l6_rdata),
    .l7_bist_ren      (mutant_l7_ren),
    .l7_bist_raddr    (mutant_l7_raddr),
    .l7_bist_wen      (mutant_l7_wen),
    .l7_bist_waddr    (mutant_l7_waddr),
    .l7_bist_wdata    (mutant_l7_wdata),
    .l7_bist_rdata    (l7_rdata),
    .l8_bist_ce       (mutant_l8_ce),
    .l8_bist_we       (mutant_l8_we),
    .l8_bist_addr     (mutant_l8_addr),
    .l8_bist_wdata    (mutant_l8_wdata),
    .l8_bist_rdata    (l8_rdata)
  );

  // ports as the macros see them
  logic [405:0] reference_ports;
  logic [405:0] mutant_ports;

  assign reference_ports = bist_mode ? {reference_table_ce, reference_table_we, reference_table_addr, reference_table_wdata,
                                        reference_l6_ce, reference_l6_we, reference_l6_addr, reference_l6_wdata,
                                        reference_l7_ren, reference_l7_raddr, reference_l7_wen, reference_l7_waddr,
                                        reference_l7_wdata, reference_l8_ce, reference_l8_we, reference_l8_addr,
                                        reference_l8_wdata} : '0;
  assign mutant_ports = bist_mode ? {mutant_table_ce, mutant_table_we, mutant_table_addr, mutant_table_wdata,
                                     mutant_l6_ce, mutant_l6_we, mutant_l6_addr, mutant_l6_wdata,
                                     mutant_l7_ren, mutant_l7_raddr, mutant_l7_wen, mutant_l7_waddr,
                                     mutant_l7_wdata, mutant_l8_ce, mutant_l8_we, mutant_l8_addr,
                                     mutant_l8_wdata} : '0;

  // Start from any state in a reset of RESET_CYCLES, which also flushes the
  // synchronizer of mbist_select.
  logic [3:0] age = 4'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (age != 4'hF) begin
      age <= age + 4'd1;
    end
  end

  assign started = age != 4'd0;

  always_comb begin
    if (32'(age) < RESET_CYCLES) begin
      assume (!rst_n);
    end
  end

  // Hold each level of mbist_select for HOLD_CYCLES or more. A wrapper
  // instruction changes it only at an update, and two updates are a whole
  // scan apart on wrck.
  logic       select_last = 1'b0;
  logic [7:0] select_age = 8'd0;

  always_ff @(posedge clk) begin
    select_last <= mbist_select;
    if (mbist_select != select_last) begin
      select_age <= 8'd0;
    end else if (select_age != 8'hFF) begin
      select_age <= select_age + 8'd1;
    end
  end

`ifdef SELECT_HELD
  always_comb begin
    if (started && 32'(select_age) + 1 < HOLD_CYCLES) begin
      assume (mbist_select == select_last);
    end
  end
`endif

  // what the macros and the wrapper see is the same
  always_comb begin
    if (started) begin
      assert (reference_ports == mutant_ports);
      assert (reference_status == mutant_status);
    end
  end

endmodule
