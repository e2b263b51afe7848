module approved_case (clk, rst_n, a, b, c, d, y, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire qn;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI211x1_ASAP7_75t_R u_aoi (.A1(n1), .A2(c), .B(d), .C(rst_n), .Y(n2));
  INVx2_ASAP7_75t_R u_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(qn));
  INVx1_ASAP7_75t_L u_out (.A(qn), .Y(q));
  BUFx4_ASAP7_75t_R u_buf (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
