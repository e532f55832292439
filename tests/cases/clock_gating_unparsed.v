// Clock gating share case: a flop connected by order, which the count cannot read
module unparsed_case(clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L stored (q, clk, d);
endmodule
