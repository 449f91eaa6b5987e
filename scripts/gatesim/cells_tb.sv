// Sequential cell model check

`timescale 1ns/10ps

module gatesim_cells_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic resetn = 1'b1;
  logic scan_qn;
  logic flop_qn;
  logic reset_qn;
  logic latch_q;
  logic gclk;
  int   errors = 0;

  SDFHx1_ASAP7_75t_L scan_flop (.QN(scan_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL flop (.QN(flop_qn), .D(d), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_L reset_flop (.QN(reset_qn), .D(d), .RESETN(resetn), .SETN(1'b1), .CLK(clk));
  DLLx1_ASAP7_75t_R lockup (.Q(latch_q), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_R gate (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));

  task automatic expect_value(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("gatesim: FAIL %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  // Count gated clock pulses
  int pulses = 0;
  always @(posedge gclk) pulses++;

  initial begin
    // Capture D through the scan flop, inverted, 20 ps after the edge
    d = 1'b1;
    #1 clk = 1'b1;
    expect_value("SDFH QN at the edge", scan_qn, 1'bx);
    #0.05;
    expect_value("SDFH QN after capture of D", scan_qn, 1'b0);
    expect_value("DFFHQN QN after capture of D", flop_qn, 1'b0);
    expect_value("DLL Q after the low phase", latch_q, 1'b1);

    // Shift SI with SE high, and hold on the falling edge
    se = 1'b1;
    si = 1'b0;
    #1 clk = 1'b0;
    #0.1;
    expect_value("SDFH QN after the falling edge", scan_qn, 1'b0);
    expect_value("DLL Q transparent while CLK is low", latch_q, 1'b1);
    #1 clk = 1'b1;
    #0.1;
    expect_value("SDFH QN after shift of SI", scan_qn, 1'b1);

    // Latch holds while CLK is high
    d = 1'b0;
    #0.1;
    expect_value("DLL Q holds while CLK is high", latch_q, 1'b1);
    #1 clk = 1'b0;
    #0.1;
    expect_value("DLL Q follows D when CLK falls", latch_q, 1'b0);

    // Clock gate: enable taken while CLK is low, scan enable overrides
    se = 1'b0;
    ena = 1'b0;
    pulses = 0;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("ICG stops the clock with ENA and SE low", pulses == 0, 1'b1);
    ena = 1'b1;
    #1 clk = 1'b1;
    ena = 1'b0;
    #0.5;
    expect_value("ICG GCLK holds high when ENA falls with CLK high", gclk, 1'b1);
    #0.5 clk = 1'b0;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("ICG passes exactly one pulse", pulses == 1, 1'b1);
    se = 1'b1;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("ICG passes the clock with SE high", pulses == 2, 1'b1);

    // Asynchronous reset without a clock edge
    resetn = 1'b0;
    #0.1;
    expect_value("DFFASRHQN QN in reset", reset_qn, 1'b1);
    resetn = 1'b1;

    if (errors == 0) begin
      $display("gatesim: PASS cell models, SDFH, DFFHQN, DFFASRHQN, DLLx1 and ICGx1");
    end
    $finish;
  end

endmodule
