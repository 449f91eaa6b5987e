// Scan shift driver and chain measurement

module gatesim_scan_driver #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 16384,
  parameter int MIN_WINDOW = 256,
  parameter int MIN_TRANSITIONS = 12
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic in_bits [CHAINS][MAX_CYCLES];
  logic out_bits [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  initial begin
    scan_in = '0;
  end

  // Shift a pseudo-random sequence into every chain and record scan_out.
  // Each chain's input changes on one cycle in eight, at random, which
  // keeps the functional logic behind the flops quiet and the run shorter.
  // The pattern changes at the falling edge, and scan_out is read at the
  // rising edge, before any flop has switched.
  task automatic shift(input int cycles);
    if (cycles > MAX_CYCLES) begin
      $display("gatesim: FAIL %0d shift cycles asked for, the driver holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1D2C_3B4A ^ (32'h0101_0101 * (k + 1));
      scan_in[k] = k[0];
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (lfsr[k][2:0] == 3'd0) begin
          scan_in[k] = ~scan_in[k];
        end
        in_bits[k][t] = scan_in[k];
        for (int step = 0; step < 3; step++) begin
          lfsr[k] = lfsr[k][0] ? ((lfsr[k] >> 1) ^ 32'h8020_0003) : (lfsr[k] >> 1);
        end
      end
      @(posedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        out_bits[k][t] = scan_out[k];
      end
      if (t % 1000 == 999) begin
        $display("gatesim: shifted %0d of %0d cycles at %0t", t + 1, cycles, $time);
      end
    end
  endtask

  // Find the latency and polarity at which scan_out repeats scan_in over
  // the rest of the run. A window with MIN_TRANSITIONS random transitions
  // cannot match at a wrong latency by chance.
  task automatic measure(input int chain, input int source, input int cycles, output int length, output int inverting);
    logic polarity;
    bit matched;
    int transitions;
    length = -1;
    inverting = -1;
    for (int latency = 0; latency + MIN_WINDOW <= cycles; latency++) begin
      polarity = out_bits[chain][latency] ^ in_bits[source][0];
      if ($isunknown(polarity)) begin
        continue;
      end
      matched = 1'b1;
      transitions = 0;
      for (int t = latency; t < cycles; t++) begin
        if (out_bits[chain][t] !== (in_bits[source][t - latency] ^ polarity)) begin
          matched = 1'b0;
          break;
        end
        if (t > latency && in_bits[source][t - latency] != in_bits[source][t - latency - 1]) begin
          transitions++;
        end
      end
      if (matched && transitions >= MIN_TRANSITIONS) begin
        length = latency;
        inverting = polarity;
        return;
      end
    end
  endtask

  // Report every chain, with the first cycle at which its output was known.
  // An output that does not follow its own input is matched against the
  // other inputs, which shows where two chains cross.
  task automatic report(input int cycles);
    int length;
    int inverting;
    int first_known;
    for (int k = 0; k < CHAINS; k++) begin
      measure(k, k, cycles, length, inverting);
      first_known = -1;
      for (int t = 0; t < cycles; t++) begin
        if (!$isunknown(out_bits[k][t])) begin
          first_known = t;
          break;
        end
      end
      if (length >= 0) begin
        $display("gatesim: chain %0d length %0d inverting %0d first_known %0d", k, length, inverting, first_known);
      end else begin
        $display("gatesim: chain %0d length none inverting none first_known %0d", k, first_known);
        for (int source = 0; source < CHAINS; source++) begin
          if (source != k) begin
            measure(k, source, cycles, length, inverting);
            if (length >= 0) begin
              $display("gatesim: chain %0d output follows the input of chain %0d at length %0d", k, source, length);
            end
          end
        end
      end
    end
  endtask

endmodule
