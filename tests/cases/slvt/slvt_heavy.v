module slvt_heavy (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n1), .B(c), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u_and (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_inv1 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n6), .QN(q));
  INVx1_ASAP7_75t_L u_inv2 (.A(q), .Y(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  BUFx2_ASAP7_75t_L u_buf1 (.A(c), .Y());
endmodule
