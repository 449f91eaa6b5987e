// Slice scan shift testbench

`timescale 1ns/10ps

module gatesim_scan_slice_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  int         cycles;

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  l2p_slice dut (
    .clk                   (clk),
    .rst_n                 (1'b1),
    .req_valid             (1'b0),
    .req_kind              (2'd0),
    .req_lpn               (32'd0),
    .req_ppa               (34'd0),
    .req_mask              (64'd0),
    .req_tag               (16'd0),
    .rsp_req_credit        (),
    .req_mark_valid        (1'b0),
    .req_mark_promote      (1'b0),
    .req_ecc_flip          (2'd0),
    .rsp_valid             (),
    .rsp_ppa               (),
    .rsp_result            (),
    .rsp_ecc_corrected     (),
    .rsp_ecc_uncorrectable (),
    .rsp_tag               (),
    .req_rsp_credit        (1'b0),
    .evt_valid             (),
    .evt_kind              (),
    .evt_span              (),
    .evt_base              (),
    .evt_reason            (),
    .req_evt_credit        (1'b0),
    .mbist_start           (1'b0),
    .mbist_done            (),
    .mbist_fail            (),
    .mbist_fail_addr       (),
    .mbist_fail_bit        (),
    .test_mode             (1'b1),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  gatesim_scan_driver driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "gatesim: +cycles not given");
    end
    $display("gatesim: slice in shift mode, test_mode 1, scan_en 1, shifting %0d cycles", cycles);
    driver.shift(cycles);
    driver.report(cycles);
    $display("gatesim: scan run complete");
    $finish;
  end

endmodule
