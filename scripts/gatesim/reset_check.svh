// Four-state reset checks

package gatesim_reset_pkg;

  // List the unknown bits of a data output, which are not checked
  task automatic report_data(input string name, input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(value[i])) begin
        $display("gatesim: data output %s[%0d] unknown at the end (not checked)", name, i);
      end
    end
  endtask

endpackage

// Unknown control outputs of one clock domain, in reset and after the release
module gatesim_unknown_monitor #(
  parameter int WIDTH = 1,
  parameter bit SHOW_FIRST_CYCLE = 1'b0
) (
  input logic             clock,
  input logic [WIDTH-1:0] value,
  input logic             checking,
  input logic             released
);

  logic [WIDTH-1:0] in_reset = '0;
  logic [WIDTH-1:0] after = '0;
  int first_after [WIDTH];
  int cycle = 0;

  always @(posedge clock) begin
    if (checking) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($isunknown(value[i])) begin
          if (released && !after[i]) begin
            first_after[i] = cycle;
            after[i] = 1'b1;
          end
          if (!released) begin
            in_reset[i] = 1'b1;
          end
        end
      end
    end
    if (released) begin
      cycle++;
    end
  end

  // Print the findings for one output and count it when it was unknown
  task automatic report(input int index, input string name, inout int unknown);
    if (in_reset[index]) begin
      $display("gatesim: unknown in reset %s", name);
    end
    if (after[index] && SHOW_FIRST_CYCLE) begin
      $display("gatesim: unknown after reset %s from cycle %0d", name, first_after[index]);
    end else if (after[index]) begin
      $display("gatesim: unknown after reset %s", name);
    end
    unknown += in_reset[index] | after[index];
  endtask

endmodule
