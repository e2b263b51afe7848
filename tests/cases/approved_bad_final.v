module approved_final (clk,
    a,
    b,
    scan_en,
    scan_in,
    q);
 input clk;
 input a;
 input b;
 input scan_en;
 input scan_in;
 output q;

 wire n1;
 wire qn;
 wire gated;
 wire \u_stage.value[0] ;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
 FILLER_ASAP7_75t_R FILLER_0_10 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_11 ();
 DECAPx2_ASAP7_75t_R FILLER_0_12 ();
 ICGx2p67DC_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk),
    .ENA(a),
    .SE(scan_en),
    .GCLK(gated));
 AND2x2_ASAP7_75t_SL _101_ (.A(a),
    .B(b),
    .Y(n1));
 SDFHx1_ASAP7_75t_SL \u_stage.value[0]$_DFF_P_  (.CLK(gated),
    .QN(qn),
    .D(n1),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_R _102_ (.A(qn),
    .Y(\u_stage.value[0] ));
 BUFx2_ASAP7_75t_R output1 (.A(\u_stage.value[0] ),
    .Y(q));
endmodule
