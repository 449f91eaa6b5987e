// Slice four-state reset testbench

`timescale 1ns/10ps

`include "reset_check.svh"

module gatesim_reset_slice_tb;

  import gatesim_reset_pkg::*;

  localparam int RESET_CYCLES = 16;

  `include "slice_ports.svh"

  always #0.5 clk = ~clk;

  // Leave test and scan off
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Control outputs, checked on every clk edge
  localparam int CONTROLS = 7;
  string control_name [CONTROLS] = '{"rsp_req_credit", "rsp_valid", "evt_valid", "mbist_done",
                                     "mbist_fail[0]", "mbist_fail[1]", "mbist_fail[2]"};
  logic [CONTROLS-1:0] control;
  assign control = {mbist_fail, mbist_done, evt_valid, rsp_valid, rsp_req_credit};

  bit checking = 1'b0;
  bit released = 1'b0;

  gatesim_unknown_monitor #(.WIDTH(CONTROLS), .SHOW_FIRST_CYCLE(1'b1)) monitor (
    .clock    (clk),
    .value    (control),
    .checking (checking),
    .released (released)
  );

  // Count the request credits returned after the release
  int cycle = 0;
  int credits = 0;
  int credit_cycle = -1;

  always @(posedge clk) begin
    if (released) begin
      cycle++;
      if (rsp_req_credit === 1'b1) begin
        credits++;
        credit_cycle = cycle;
      end
    end
  end

  initial begin
    int run_cycles;
    int unknown;
    rst_n = 1'b0;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 600;
    end

    // Hold rst_n for a few cycles, then check the outputs in reset
    $display("gatesim: slice rst_n asserted, clk 1 ns, test_mode 0, scan_en 0");
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);

    // Release rst_n between edges and run past the sweep
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    $display("gatesim: rst_n released at %0t, running %0d cycles", $time, run_cycles);
    repeat (run_cycles) @(posedge clk);

    // Report every unknown control output by name
    unknown = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      monitor.report(i, control_name[i], unknown);
    end

    // List unknown data outputs for information
    report_data("rsp_ppa", rsp_ppa);
    report_data("rsp_result", rsp_result);
    report_data("rsp_ecc_corrected", rsp_ecc_corrected);
    report_data("rsp_ecc_uncorrectable", rsp_ecc_uncorrectable);
    report_data("rsp_tag", rsp_tag);
    report_data("evt_kind", evt_kind);
    report_data("evt_span", evt_span);
    report_data("evt_base", evt_base);
    report_data("evt_reason", evt_reason);
    report_data("mbist_fail_addr", mbist_fail_addr);
    report_data("mbist_fail_bit", mbist_fail_bit);
    report_data("scan_out", scan_out);
    $display("gatesim: %0d request credits returned, the last at cycle %0d after release", credits, credit_cycle);
    $display("gatesim: checked %0d control outputs over %0d cycles", CONTROLS, run_cycles);
    if (unknown == 0) begin
      $display("gatesim: PASS reset l2p_slice");
    end else begin
      $display("gatesim: FAIL reset l2p_slice, %0d control outputs unknown", unknown);
    end
    $finish;
  end

endmodule
