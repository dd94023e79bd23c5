module dcv_tile (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_local;
  wire d_held;
  wire d_late;
  wire first_n;
  wire second_n;

  BUFx2_ASAP7_75t_R clk_root_buf (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R clk_leaf_buf (.A(clk_root), .Y(clk_local));
  BUFx2_ASAP7_75t_R hold_first (.A(d), .Y(d_held));
  BUFx2_ASAP7_75t_R hold_second (.A(d_held), .Y(d_late));
  DFFHQNx1_ASAP7_75t_L first_q (.CLK(clk_local), .D(d_late), .QN(first_n));
  DFFHQNx1_ASAP7_75t_L second_q (.CLK(clk_local), .D(first_n), .QN(second_n));
  BUFx2_ASAP7_75t_R out_buf (.A(second_n), .Y(q));
endmodule
