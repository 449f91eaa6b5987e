// One macro behind a sparse grid, for the drop failure case

module ir_case (clk, read_data);
  input clk;
  output read_data;

  wire [127:0] macro_data;
  wire captured_n;

  fakeram_256x128 u_macro (.clk(clk), .rd_out(macro_data));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(macro_data[0]), .QN(captured_n));
  INVx1_ASAP7_75t_R drive (.A(captured_n), .Y(read_data));
endmodule
