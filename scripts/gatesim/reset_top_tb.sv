// Top-level four-state reset testbench

`timescale 1ns/10ps

`include "reset_check.svh"

module gatesim_reset_top_tb;

  import gatesim_reset_pkg::*;

  localparam int RESET_CYCLES = 100;

  `include "top_ports.svh"

  // Three asynchronous clocks, offset from each other
  always #0.5 clk = ~clk;

  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // Hold the TAP in Test-Logic-Reset and the chains idle
  assign tms = 1'b1;
  assign tdi = 1'b0;
  assign scan_in = '0;

  // Control outputs by clock domain, each checked at the edges of its own clock
  localparam int CLK_CONTROLS = 6;
  localparam int PCLK_CONTROLS = 2;
  string clk_name [CLK_CONTROLS] = '{"lookup_req_ready", "update_ready", "fill_ready", "lookup_rsp_valid",
                                     "promo_valid", "demo_valid"};
  string pclk_name [PCLK_CONTROLS] = '{"apb_pready", "apb_pslverr"};
  logic [CLK_CONTROLS-1:0] clk_control;
  logic [PCLK_CONTROLS-1:0] pclk_control;
  assign clk_control = {demo_valid, promo_valid, lookup_rsp_valid, fill_ready, update_ready, lookup_req_ready};
  assign pclk_control = {apb_pslverr, apb_pready};

  bit checking = 1'b0;
  bit released = 1'b0;

  gatesim_unknown_monitor #(.WIDTH(CLK_CONTROLS)) clk_monitor (
    .clock    (clk),
    .value    (clk_control),
    .checking (checking),
    .released (released)
  );

  gatesim_unknown_monitor #(.WIDTH(PCLK_CONTROLS)) pclk_monitor (
    .clock    (pclk),
    .value    (pclk_control),
    .checking (checking),
    .released (released)
  );

  gatesim_unknown_monitor tck_monitor (
    .clock    (tck),
    .value    (tdo),
    .checking (checking),
    .released (released)
  );

  // Count the edges to the first ready after the release
  int cycle = 0;
  int ready_cycle = -1;
  int pclk_cycle = 0;
  int pready_cycle = -1;

  always @(posedge clk) begin
    if (released) begin
      cycle++;
      if (ready_cycle < 0 && lookup_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  always @(posedge pclk) begin
    if (released) begin
      pclk_cycle++;
      if (pready_cycle < 0 && apb_pready === 1'b1) begin
        pready_cycle = pclk_cycle;
      end
    end
  end

  initial begin
    int run_cycles;
    int unknown;
    trst_n = 1'b0;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 1000;
    end

    // Hold the three resets, then check the outputs in reset
    $display("gatesim: rst_n, presetn and trst_n asserted, clk 1 ns, pclk 10 ns, tck 20 ns, TMS high");
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (30) @(posedge clk);

    // Release the resets together and run past the sweep
    release_resets();
    trst_n = 1'b1;
    released = 1'b1;
    $display("gatesim: resets released at %0t, running %0d clk cycles", $time, run_cycles);
    repeat (run_cycles) @(posedge clk);

    // Report every unknown control output by name
    unknown = 0;
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      clk_monitor.report(i, clk_name[i], unknown);
    end
    for (int i = 0; i < PCLK_CONTROLS; i++) begin
      pclk_monitor.report(i, pclk_name[i], unknown);
    end
    tck_monitor.report(0, "tdo", unknown);

    // List unknown data outputs for information
    report_data("lookup_rsp_data", lookup_rsp_data);
    report_data("promo_data", promo_data);
    report_data("demo_data", demo_data);
    report_data("apb_prdata", apb_prdata);
    report_data("scan_out", scan_out);
    $display("gatesim: lookup_req_ready rose after clk edge %0d from the release", ready_cycle - 1);
    $display("gatesim: apb_pready rose after pclk edge %0d from the release", pready_cycle - 1);
    $display("gatesim: checked %0d control outputs over %0d clk cycles", CLK_CONTROLS + PCLK_CONTROLS + 1, run_cycles);
    if (unknown == 0) begin
      $display("gatesim: PASS reset l2p_top");
    end else begin
      $display("gatesim: FAIL reset l2p_top, %0d control outputs unknown", unknown);
    end
    $finish;
  end

endmodule
