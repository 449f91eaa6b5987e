// Top-level four-state reset testbench

`timescale 1ns/10ps

module gatesim_reset_top_tb;

  localparam int RESET_CYCLES = 100;

  // Three asynchronous clocks, offset from each other
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         lookup_req_ready;
  logic         update_ready;
  logic         fill_ready;
  logic         lookup_rsp_valid;
  logic [63:0]  lookup_rsp_data;
  logic         promo_valid;
  logic [63:0]  promo_data;
  logic         demo_valid;
  logic [63:0]  demo_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tdo;
  logic [3:0]   scan_out;

  l2p_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_req_valid (1'b0),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (64'd0),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (1'b1),
    .lookup_rsp_data  (lookup_rsp_data),
    .update_valid     (1'b0),
    .update_ready     (update_ready),
    .update_data      (96'd0),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_data        (128'd0),
    .promo_valid      (promo_valid),
    .promo_ready      (1'b1),
    .promo_data       (promo_data),
    .demo_valid       (demo_valid),
    .demo_ready       (1'b1),
    .demo_data        (demo_data),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (tdo),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // Control outputs by clock domain
  localparam int CLK_CONTROLS = 6;
  localparam int PCLK_CONTROLS = 2;
  string clk_name [CLK_CONTROLS] = '{"lookup_req_ready", "update_ready", "fill_ready", "lookup_rsp_valid",
                                     "promo_valid", "demo_valid"};
  string pclk_name [PCLK_CONTROLS] = '{"apb_pready", "apb_pslverr"};
  logic [CLK_CONTROLS-1:0] clk_control;
  logic [PCLK_CONTROLS-1:0] pclk_control;
  assign clk_control = {demo_valid, promo_valid, lookup_rsp_valid, fill_ready, update_ready, lookup_req_ready};
  assign pclk_control = {apb_pslverr, apb_pready};

  logic [CLK_CONTROLS-1:0] clk_in_reset = '0;
  logic [CLK_CONTROLS-1:0] clk_after = '0;
  logic [PCLK_CONTROLS-1:0] pclk_in_reset = '0;
  logic [PCLK_CONTROLS-1:0] pclk_after = '0;
  logic tdo_in_reset = 1'b0;
  logic tdo_after = 1'b0;
  bit checking = 1'b0;
  bit released = 1'b0;
  int cycle = 0;
  int ready_cycle = -1;
  int pclk_cycle = 0;
  int pready_cycle = -1;

  // Check each output at the edges of its own clock
  always @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < CLK_CONTROLS; i++) begin
        if ($isunknown(clk_control[i])) begin
          if (released) begin
            clk_after[i] = 1'b1;
          end else begin
            clk_in_reset[i] = 1'b1;
          end
        end
      end
    end
    if (released) begin
      cycle++;
      if (ready_cycle < 0 && lookup_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      for (int i = 0; i < PCLK_CONTROLS; i++) begin
        if ($isunknown(pclk_control[i])) begin
          if (released) begin
            pclk_after[i] = 1'b1;
          end else begin
            pclk_in_reset[i] = 1'b1;
          end
        end
      end
    end
    if (released) begin
      pclk_cycle++;
      if (pready_cycle < 0 && apb_pready === 1'b1) begin
        pready_cycle = pclk_cycle;
      end
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(tdo)) begin
      if (released) begin
        tdo_after = 1'b1;
      end else begin
        tdo_in_reset = 1'b1;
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
    int unknown;
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 1000;
    end

    // Hold the three resets, then check the outputs in reset
    $display("gatesim: rst_n, presetn and trst_n asserted, clk 1 ns, pclk 10 ns, tck 20 ns, TMS high");
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (30) @(posedge clk);

    // Release the resets together and run past the sweep
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    released = 1'b1;
    $display("gatesim: resets released at %0t, running %0d clk cycles", $time, run_cycles);
    repeat (run_cycles) @(posedge clk);

    // Report every unknown control output by name
    unknown = 0;
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      if (clk_in_reset[i]) begin
        $display("gatesim: unknown in reset %s", clk_name[i]);
      end
      if (clk_after[i]) begin
        $display("gatesim: unknown after reset %s", clk_name[i]);
      end
      unknown += clk_in_reset[i] | clk_after[i];
    end
    for (int i = 0; i < PCLK_CONTROLS; i++) begin
      if (pclk_in_reset[i]) begin
        $display("gatesim: unknown in reset %s", pclk_name[i]);
      end
      if (pclk_after[i]) begin
        $display("gatesim: unknown after reset %s", pclk_name[i]);
      end
      unknown += pclk_in_reset[i] | pclk_after[i];
    end
    if (tdo_in_reset) begin
      $display("gatesim: unknown in reset tdo");
    end
    if (tdo_after) begin
      $display("gatesim: unknown after reset tdo");
    end
    unknown += tdo_in_reset | tdo_after;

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
