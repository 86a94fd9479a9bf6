module slvt_share_bad (a, y);
  input a;
  output y;
  wire [9:0] n;

  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u_6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L u_8 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_L u_9 (.A(n[8]), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_ram (.clk(a));
endmodule
