// Views check case
module views_case (clk,
    data_out,
    data_in);
 input clk;
 output data_out;
 input [1:0] data_in;

 wire clock_buffered;
 wire first_in;
 wire first_qn;
 wire second_qn;
 wire combined;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_buffered));
 BUFx2_ASAP7_75t_R input_buffer (.A(data_in[0]),
    .Y(first_in));
 DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clock_buffered),
    .D(first_in),
    .QN(first_qn));
 DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clock_buffered),
    .D(data_in[1]),
    .QN(second_qn));
 AND2x2_ASAP7_75t_R combine (.A(first_qn),
    .B(second_qn),
    .Y(combined));
 BUFx2_ASAP7_75t_R output_buffer (.A(combined),
    .Y(data_out));
endmodule
