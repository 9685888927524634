module icg_case (clk, enable, test_enable, d, q);
  input clk;
  input enable;
  input test_enable;
  input d;
  output q;
  wire gated_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(d), .QN(q));
endmodule
