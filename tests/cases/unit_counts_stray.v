module unit_counts_stray (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \g_stray[0].state$_DFF_P_  (.CLK(clk), .D(n2), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \g_gather[2].u_gather.word$_DFF_P_  (.CLK(clk), .D(q1), .QN(q2));
  BUFx2_ASAP7_75t_R u_port (.A(q2), .Y(y));
endmodule
