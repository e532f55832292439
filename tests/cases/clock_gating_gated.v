// Clock gating share case: three of four flops gated, one through a buffer
module gated_case(clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire alias_clk;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en)
  );
  BUFx4_ASAP7_75t_L clock_buffer (
    .A(gated_clk),
    .Y(buffered_clk)
  );
  assign alias_clk = gated_clk;
  assign q[3] = 1'b0;
  DFFHQNx1_ASAP7_75t_L \stored[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(gated_clk),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_L \stored[1]$_DFF_P_  (
    .QN(q[1]),
    .CLK(buffered_clk),
    .D(d[1])
  );
  SDFHx1_ASAP7_75t_L \stored[2]$_DFF_P_  (
    .QN(q[2]),
    .CLK(alias_clk),
    .D(d[2]),
    .SE(scan_en),
    .SI(d[3])
  );
  DFFHQNx1_ASAP7_75t_L free_running (
    .QN(),
    .CLK(clk),
    .D(d[3])
  );
endmodule
