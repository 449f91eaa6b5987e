// Slice scan shift testbench

`timescale 1ns/10ps

module gatesim_scan_slice_tb;

  int cycles;

  `include "slice_ports.svh"

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // Hold reset off and the chains in shift
  assign rst_n = 1'b1;
  assign test_mode = 1'b1;
  assign scan_en = 1'b1;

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
