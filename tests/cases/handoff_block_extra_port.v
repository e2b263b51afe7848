module blk (data_in,
    data_out,
    data_ready);
 input [1:0] data_in;
 output data_out;
 output data_ready;

 BUFx2_ASAP7_75t_R u_buffer (.A(data_in[0]),
    .Y(data_out));
endmodule
