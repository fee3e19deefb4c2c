// Margin case block
module margin_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire [5:0] clock_tree;
  wire [2:0] data_path;

  BUFx2_ASAP7_75t_R clock0 (.A(clk), .Y(clock_tree[0]));
  BUFx2_ASAP7_75t_R clock1 (.A(clock_tree[0]), .Y(clock_tree[1]));
  BUFx2_ASAP7_75t_R clock2 (.A(clock_tree[1]), .Y(clock_tree[2]));
  BUFx2_ASAP7_75t_R clock3 (.A(clock_tree[2]), .Y(clock_tree[3]));
  BUFx2_ASAP7_75t_R clock4 (.A(clock_tree[3]), .Y(clock_tree[4]));
  BUFx2_ASAP7_75t_R clock5 (.A(clock_tree[4]), .Y(clock_tree[5]));

  BUFx2_ASAP7_75t_R data0 (.A(d), .Y(data_path[0]));
  BUFx2_ASAP7_75t_R data1 (.A(data_path[0]), .Y(data_path[1]));
  BUFx2_ASAP7_75t_R data2 (.A(data_path[1]), .Y(data_path[2]));

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_tree[5]), .D(data_path[2]), .QN(q));
endmodule
