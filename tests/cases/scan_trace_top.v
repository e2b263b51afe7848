module dsc_top (clk,
    reg_clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input scan_en;
 input data_in;
 output data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire stage_in_0_n;
 wire stage_in_0;
 wire stage_in_1_n;
 wire stage_in_1;
 wire lane_out_0;
 wire lane_out_1;
 wire stage_out_0_n;
 wire stage_out_1_n;
 wire lane_data;
 wire t0_q;
 wire t1_q;
 wire t0_d;
 wire t1_d;
 wire u0_q;
 wire u1_q;
 wire u1_d;
 wire r0_q;
 wire lockup_1_q;
 wire lockup_2_q;
 wire repeater_2;

 DFFHQNx1_ASAP7_75t_R \scan_in_stage[0]$_DFF_P_  (.CLK(clk),
    .D(scan_in[0]),
    .QN(stage_in_0_n));
 INVx1_ASAP7_75t_R stage_in_inverter_0 (.A(stage_in_0_n),
    .Y(stage_in_0));
 DFFHQNx1_ASAP7_75t_R \scan_in_stage[1]$_DFF_P_  (.CLK(clk),
    .D(scan_in[1]),
    .QN(stage_in_1_n));
 INVx1_ASAP7_75t_R stage_in_inverter_1 (.A(stage_in_1_n),
    .Y(stage_in_1));
 dsc_lane u_lane0 (.clk(clk),
    .scan_en(scan_en),
    .data_in(t0_q),
    .data_out(lane_data),
    .scan_in({stage_in_1,
    stage_in_0}),
    .scan_out({lane_out_1,
    lane_out_0}));
 DFFHQNx1_ASAP7_75t_R \scan_out_stage[0]$_DFF_P_  (.CLK(clk),
    .D(lane_out_0),
    .QN(stage_out_0_n));
 INVx1_ASAP7_75t_R stage_out_inverter_0 (.A(stage_out_0_n),
    .Y(scan_out[0]));
 DFFHQNx1_ASAP7_75t_R \scan_out_stage[1]$_DFF_P_  (.CLK(clk),
    .D(lane_out_1),
    .QN(stage_out_1_n));
 INVx1_ASAP7_75t_R stage_out_inverter_1 (.A(stage_out_1_n),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R t0_gate (.A(lane_data),
    .B(data_in),
    .Y(t0_d));
 SDFHx1_ASAP7_75t_R \t0_reg$_DFF_P_  (.CLK(clk),
    .D(t0_d),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(t0_q));
 INVx1_ASAP7_75t_R t1_inverter (.A(t0_q),
    .Y(t1_d));
 BUFx2_ASAP7_75t_R scan_repeater_2 (.A(t0_q),
    .Y(repeater_2));
 SDFHx1_ASAP7_75t_R \t1_reg$_DFF_P_  (.CLK(clk),
    .D(t1_d),
    .SE(scan_en),
    .SI(repeater_2),
    .QN(t1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(t1_q),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u0_reg$_DFF_P_  (.CLK(clk),
    .D(r0_q),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(u0_q));
 DLLx1_ASAP7_75t_R scan_lockup_3_1 (.CLK(clk),
    .D(u0_q),
    .Q(lockup_1_q));
 SDFHx1_ASAP7_75t_R \r0_reg$_DFF_P_  (.CLK(reg_clk),
    .D(u1_q),
    .SE(scan_en),
    .SI(lockup_1_q),
    .QN(r0_q));
 DLLx1_ASAP7_75t_R scan_lockup_3_2 (.CLK(reg_clk),
    .D(r0_q),
    .Q(lockup_2_q));
 AND2x2_ASAP7_75t_R u1_gate (.A(t1_q),
    .B(u0_q),
    .Y(u1_d));
 SDFHx1_ASAP7_75t_R \u1_reg$_DFF_P_  (.CLK(clk),
    .D(u1_d),
    .SE(scan_en),
    .SI(lockup_2_q),
    .QN(u1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(u1_q),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R data_buffer (.A(t1_q),
    .Y(data_out));
endmodule
