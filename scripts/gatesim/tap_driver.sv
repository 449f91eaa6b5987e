// JTAG driver

`timescale 1ns/10ps

module gatesim_tap_driver #(
  parameter real HALF_PERIOD = 10.0
) (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Free-running test clock, offset from the other clocks
  initial begin
    #3.3;
    forever #(HALF_PERIOD) tck = ~tck;
  end

  // One TCK cycle: TMS and TDI change after the falling edge, TDO is read
  // at the rising edge
  task automatic step(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
    @(negedge tck);
    tms = tms_bit;
    tdi = tdi_bit;
    @(posedge tck);
    tdo_bit = tdo;
  endtask

  // Pulse TRST_N, then hold TMS high for five cycles and go to Run-Test/Idle
  task automatic reset();
    logic unused;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic instruction(input logic [3:0] code);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], unused);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Scan a data register of the given length, least significant bit first,
  // from Run-Test/Idle through Update-DR and back
  task automatic data(input int length, input logic [511:0] data_in, output logic [511:0] data_out);
    logic unused;
    logic tdo_bit;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo_bit);
      data_out[i] = tdo_bit;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

endmodule
