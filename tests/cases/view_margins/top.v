// Margin case top
module margin_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  margin_block u_block (.clk(clk), .d(launch_q), .q(q));
endmodule
