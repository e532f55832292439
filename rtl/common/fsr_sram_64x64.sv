// Two-port register file 64 x 64 with BIST mux
module fsr_sram_64x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_addr,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // select the BIST port in mbist mode
  assign macro_ren = bist_mode ? bist_read_enable : read_enable;
  assign macro_raddr = bist_mode ? bist_read_addr : read_addr;
  assign macro_wen = bist_mode ? bist_write_enable : write_enable;
  assign macro_waddr = bist_mode ? bist_write_addr : write_addr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
