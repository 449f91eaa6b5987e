// Block of the setup failure case

module l2p_slice (clk, req_data, rsp_data);
  input clk;
  input req_data;
  output rsp_data;

  wire captured_n;
  wire captured;
  wire launched_n;

  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(req_data), .QN(captured_n));
  INVx1_ASAP7_75t_R invert (.A(captured_n), .Y(captured));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(captured), .QN(launched_n));
  INVx1_ASAP7_75t_R drive (.A(launched_n), .Y(rsp_data));
endmodule
