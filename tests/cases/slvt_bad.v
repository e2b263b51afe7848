module slvt_case (clk, a, b, c, y, q);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire qn;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n1), .B(c), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(qn));
  INVx1_ASAP7_75t_L u_out (.A(qn), .Y(q));
  BUFx4_ASAP7_75t_R u_port (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_SL u_tap0 ();
  TAPCELL_ASAP7_75t_SL u_tap1 ();
  FILLER_ASAP7_75t_SL u_fill0 ();
  FILLERxp5_ASAP7_75t_SL u_fill1 ();
  DECAPx1_ASAP7_75t_SL u_decap0 ();
  DECAPx2_ASAP7_75t_SL u_decap1 ();
  fakeram7_128x64 u_ram ();
endmodule
