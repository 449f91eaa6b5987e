// Slice four-state reset testbench

`timescale 1ns/10ps

module gatesim_reset_slice_tb;

  localparam int RESET_CYCLES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rsp_req_credit;
  logic        rsp_valid;
  logic        evt_valid;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic [33:0] rsp_ppa;
  logic [1:0]  rsp_result;
  logic        rsp_ecc_corrected;
  logic        rsp_ecc_uncorrectable;
  logic [15:0] rsp_tag;
  logic        evt_kind;
  logic [25:0] evt_span;
  logic [33:0] evt_base;
  logic        evt_reason;
  logic [23:0] mbist_fail_addr;
  logic [20:0] mbist_fail_bit;
  logic [3:0]  scan_out;

  always #0.5 clk = ~clk;

  l2p_slice dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .req_valid             (1'b0),
    .req_kind              (2'd0),
    .req_lpn               (32'd0),
    .req_ppa               (34'd0),
    .req_mask              (64'd0),
    .req_tag               (16'd0),
    .rsp_req_credit        (rsp_req_credit),
    .req_mark_valid        (1'b0),
    .req_mark_promote      (1'b0),
    .req_ecc_flip          (2'd0),
    .rsp_valid             (rsp_valid),
    .rsp_ppa               (rsp_ppa),
    .rsp_result            (rsp_result),
    .rsp_ecc_corrected     (rsp_ecc_corrected),
    .rsp_ecc_uncorrectable (rsp_ecc_uncorrectable),
    .rsp_tag               (rsp_tag),
    .req_rsp_credit        (1'b0),
    .evt_valid             (evt_valid),
    .evt_kind              (evt_kind),
    .evt_span              (evt_span),
    .evt_base              (evt_base),
    .evt_reason            (evt_reason),
    .req_evt_credit        (1'b0),
    .mbist_start           (1'b0),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .mbist_fail_addr       (mbist_fail_addr),
    .mbist_fail_bit        (mbist_fail_bit),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (4'd0),
    .scan_out              (scan_out)
  );

  // Control outputs, checked on every clk edge
  localparam int CONTROLS = 7;
  string control_name [CONTROLS] = '{"rsp_req_credit", "rsp_valid", "evt_valid", "mbist_done",
                                     "mbist_fail[0]", "mbist_fail[1]", "mbist_fail[2]"};
  logic [CONTROLS-1:0] control;
  assign control = {mbist_fail, mbist_done, evt_valid, rsp_valid, rsp_req_credit};

  logic [CONTROLS-1:0] unknown_in_reset = '0;
  logic [CONTROLS-1:0] unknown_after = '0;
  int first_unknown [CONTROLS];
  bit checking = 1'b0;
  bit released = 1'b0;
  int cycle = 0;
  int credits = 0;
  int credit_cycle = -1;

  always @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (released && !unknown_after[i]) begin
            first_unknown[i] = cycle;
            unknown_after[i] = 1'b1;
          end
          if (!released) begin
            unknown_in_reset[i] = 1'b1;
          end
        end
      end
    end
    if (released) begin
      cycle++;
      if (rsp_req_credit === 1'b1) begin
        credits++;
        credit_cycle = cycle;
      end
    end
  end

  task automatic report_data(input string name, input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(value[i])) begin
        $display("gatesim: data output %s[%0d] unknown at the end (not checked)", name, i);
      end
    end
  endtask

  initial begin
    int run_cycles;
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
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_in_reset[i]) begin
        $display("gatesim: unknown in reset %s", control_name[i]);
      end
      if (unknown_after[i]) begin
        $display("gatesim: unknown after reset %s from cycle %0d", control_name[i], first_unknown[i]);
      end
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
    if (unknown_in_reset == '0 && unknown_after == '0) begin
      $display("gatesim: PASS reset l2p_slice");
    end else begin
      $display("gatesim: FAIL reset l2p_slice, %0d control outputs unknown", $countones(unknown_in_reset | unknown_after));
    end
    $finish;
  end

endmodule
