// Top-level scan and MBIST testbench

`timescale 1ns/10ps

module gatesim_top_tb;

  import l2p_fault_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C3_214B;
  localparam int MBIST_STATUS_BITS = 262;

  `include "top_ports.svh"

  // Clocks. Shift runs clk and pclk in phase at 10 ns, MBIST runs clk at
  // 1 ns and pclk at 10 ns.
  real  clk_half = 0.5;
  real  pclk_half = 5.0;
  bit   clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    forever #(pclk_half) pclk = ~pclk;
  end

  gatesim_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  gatesim_scan_driver scan (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Reset the TAP and check that it answers with its IDCODE
  task automatic tap_start();
    logic [511:0] captured;
    tap.reset();
    tap.data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $display("gatesim: FAIL TAP IDCODE reads %h, expected %h", captured[31:0], IDCODE_VALUE);
      $finish;
    end
    $display("gatesim: TAP IDCODE %h at %0t", captured[31:0], $time);
  endtask

  // Shift every chain after setting SCAN_MODE through the TAP. clk and
  // pclk start only with the shift, so that every flop still holds X and
  // stays quiet until the pattern reaches it, which keeps the run short.
  task automatic run_scan(input int cycles);
    logic [511:0] captured;
    clk_half = 5.0;
    pclk_half = 5.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    tap_start();
    tap.instruction(IR_SCAN_MODE);
    tap.data(1, 512'd1, captured);
    tap.data(1, 512'd1, captured);
    if (captured[0] !== 1'b1) begin
      $display("gatesim: FAIL SCAN_MODE reads back %b after writing 1", captured[0]);
      $finish;
    end
    $display("gatesim: SCAN_MODE set through the TAP at %0t", $time);
    scan_en = 1'b1;
    clocks_on = 1'b1;
    $display("gatesim: shifting %0d cycles at 10 ns", cycles);
    scan.shift(cycles);
    scan.report(cycles);
  endtask

  // Reset the engine, wait for its sweep, start MBIST through the TAP and
  // read MBIST_STATUS
  task automatic run_mbist(input int wait_cycles);
    logic [511:0] captured;
    int ready_cycles;
    string bits;
    clocks_on = 1'b1;
    repeat (20) @(posedge clk);
    release_resets();
    ready_cycles = 0;
    while (lookup_req_ready !== 1'b1 && ready_cycles < 2000) begin
      @(posedge clk);
      ready_cycles++;
    end
    $display("gatesim: engine ready %0d cycles after rst_n release (lookup_req_ready %b)", ready_cycles, lookup_req_ready);
    tap_start();
    tap.instruction(IR_MBIST_RUN);
    tap.data(1, 512'd1, captured);
    $display("gatesim: MBIST_RUN written at %0t", $time);
    for (int poll = 0; poll < 3; poll++) begin
      repeat (wait_cycles) @(posedge clk);
      tap.instruction(IR_MBIST_STATUS);
      tap.data(MBIST_STATUS_BITS, '0, captured);
      if (captured[0] === 1'b1) begin
        break;
      end
      $display("gatesim: MBIST not done at %0t", $time);
    end
    bits = "";
    for (int i = 0; i < MBIST_STATUS_BITS; i++) begin
      bits = {bits, captured[i] === 1'b1 ? "1" : captured[i] === 1'b0 ? "0" : "x"};
    end
    $display("gatesim: MBIST_STATUS %s", bits);
  endtask

  // Select the run and the injected fault
  initial begin
    string mode;
    int cycles;
    int fault_addr;
    int fault_bit;
    int fault_value;
    string fault;
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "";
    end
    if ($value$plusargs("ram_fault=%s", fault) && $sscanf(fault, "%d,%d,%d", fault_addr, fault_bit, fault_value) == 3) begin
      ram_fault_on = 1'b1;
      ram_fault_addr = fault_addr;
      ram_fault_bit = fault_bit;
      ram_fault_value = fault_value[0];
      $display("gatesim: fakeram_256x128 bit %0d of row %0d stuck at %0d", fault_bit, fault_addr, fault_value);
    end
    if ($value$plusargs("rf_fault=%s", fault) && $sscanf(fault, "%d,%d,%d", fault_addr, fault_bit, fault_value) == 3) begin
      rf_fault_on = 1'b1;
      rf_fault_addr = fault_addr;
      rf_fault_bit = fault_bit;
      rf_fault_value = fault_value[0];
      $display("gatesim: fakeregfile_128x64 bit %0d of row %0d stuck at %0d", fault_bit, fault_addr, fault_value);
    end
    if (mode == "scan") begin
      if (!$value$plusargs("cycles=%d", cycles)) begin
        $display("gatesim: FAIL +cycles not given");
        $finish;
      end
      run_scan(cycles);
      $display("gatesim: scan run complete");
    end else if (mode == "mbist") begin
      if (!$value$plusargs("wait=%d", cycles)) begin
        cycles = 4000;
      end
      run_mbist(cycles);
      $display("gatesim: MBIST run complete");
    end else begin
      $display("gatesim: FAIL +mode=scan or +mode=mbist not given");
    end
    $finish;
  end

endmodule
