// Top of the setup failure case

module l2p_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire request_n;
  wire [5:0] chain;
  wire response;
  wire result_n;

  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(clk), .D(data_in), .QN(request_n));
  INVx1_ASAP7_75t_R delay0 (.A(request_n), .Y(chain[0]));
  INVx1_ASAP7_75t_R delay1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_R delay2 (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_R delay3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_R delay4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_R delay5 (.A(chain[4]), .Y(chain[5]));
  l2p_slice u_slice0 (.clk(clk), .req_data(chain[5]), .rsp_data(response));
  DFFHQNx1_ASAP7_75t_R result_reg (.CLK(clk), .D(response), .QN(result_n));
  INVx1_ASAP7_75t_R drive (.A(result_n), .Y(data_out));
endmodule
