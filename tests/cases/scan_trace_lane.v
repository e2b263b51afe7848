module dsc_lane (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire b_q;
 wire c_q;
 wire d_q;
 wire a_and;
 wire c_n;
 wire enable;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable));
 AND2x2_ASAP7_75t_R a_gate (.A(a_q),
    .B(data_in),
    .Y(a_and));
 SDFHx1_ASAP7_75t_R \a_reg$_DFF_P_  (.CLK(clk),
    .D(d_q),
    .SE(enable),
    .SI(scan_in[0]),
    .QN(a_q));
 SDFHx1_ASAP7_75t_R \b_reg$_DFF_P_  (.CLK(clk),
    .D(a_and),
    .SE(enable),
    .SI(a_q),
    .QN(b_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(b_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \c_reg$_DFF_P_  (.CLK(clk),
    .D(b_q),
    .SE(enable),
    .SI(scan_in[1]),
    .QN(c_q));
 INVx1_ASAP7_75t_R c_inverter (.A(c_q),
    .Y(c_n));
 SDFHx1_ASAP7_75t_R \d_reg$_DFF_P_  (.CLK(clk),
    .D(c_n),
    .SE(enable),
    .SI(c_q),
    .QN(d_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(d_q),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R data_buffer (.A(c_q),
    .Y(data_out));
endmodule
