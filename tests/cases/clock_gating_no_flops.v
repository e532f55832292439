// Clock gating share case: a gate and a buffer, no flops
module no_flops_case(clk, enable, scan_en, y);
  input clk;
  input enable;
  input scan_en;
  output y;
  wire gated_clk;
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en)
  );
  BUFx2_ASAP7_75t_L out_buffer (
    .A(gated_clk),
    .Y(y)
  );
endmodule
