019 Slice, ECO with the whole design rerouted
=============================================

The ECO of run 016 took the wires off the nets of 4,467 changed cells and
their neighbours, and its reroute stalled at 1,077 violations. Counted
without fill, those cells and neighbours were 27,571 of the slice's 40,850
cells. The stage now takes every signal wire off where the changed cells
and their neighbours are more than half of the cells. The 532 clock nets
keep their wires, and the design is routed again on new guides.

The first round on the routed database of run 016 inserted the same 3,119
hold buffers and took 38,187 nets off. Detailed routing on ten threads
converged much as the first routing had::

  [INFO DRT-0199]   Number of violations = 11215.
  [INFO DRT-0199]   Number of violations = 1660.
  [INFO DRT-0199]   Number of violations = 979.
  [INFO DRT-0199]   Number of violations = 52.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:26:13, elapsed time = 00:55:45

.. list-table::
   :header-rows: 1

   * - Extracted, both corners
     - Run 016, routed
     - ECO round 1
   * - Setup WNS
     - +17.4 ps
     - +9.1 ps
   * - Hold WNS
     - -39.6 ps
     - +7.0 ps
   * - Hold TNS
     - -3,492.6 ps
     - 0
   * - Slew misses
     - 51, worst 372.9 ps
     - 125, worst 564.8 ps
   * - Area
     - 9,162 um2, 54%
     - 9,487 um2, 56%

The second round found no setup or hold miss and wrote the database
unchanged. It did not look at slew, and the ECO stage repaired none, while
the whole reroute made the detours of nets from one driver to eight flops of
the in-flight buffer longer::

  u_inflight.entry_fine[425]_reg/D      320.00  564.76 -244.76 (VIOLATED)

Sign-off judges Liberty's slew limits, so this result was not kept. The
stage now runs ``repair_design`` with a 10% margin on slew and capacitance
ahead of the timing repair, and a round counts slew, capacitance and fanout
misses as well before it decides that there is nothing to change. Where a
partial reroute ends with violations, the stage now routes the whole design
again instead of stopping.
