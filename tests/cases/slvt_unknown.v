module slvt_unknown (a, b, y);
  input a;
  input b;
  output y;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(y));
endmodule
