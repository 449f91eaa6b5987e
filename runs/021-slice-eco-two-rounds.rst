021 Slice, ECO in two rounds with slew repair and far clock pins
================================================================

The ECO stage of run 019, with ``repair_design`` and the far clock pins
added, was run again from the routed slice of run 016 on ten threads. The
run was stopped once while a flow script was edited, and OpenROAD reads its
script as it goes, so the edit reached the running session only after its
last command. Both rounds below ran with the committed script's content for
the slice.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1, from run 016
     - Round 2, from round 1
   * - Far clock pins buffered
     - 1 (``u_inflight.entry_fine[581]_reg/CLK``, 95 um away)
     - none
   * - Slew repair
     - 40 buffers in 43 nets
     - 12 buffers in 13 nets
   * - Hold repair, 15 ps margin
     - 3,722 endpoints, 3,122 buffers
     - 412 endpoints, 426 buffers
   * - Reroute
     - every signal net (38,234), 27,784 of 40,896 cells near a change
     - 11,154 nets, 6,955 of 41,334 cells near a change
   * - Detailed routing
     - 10,787 violations after the first pass, none after 62 min
     - 15,797 after the first pass, none after 52 min
   * - Extracted setup WNS
     - +12.6 ps
     - +19.6 ps
   * - Extracted hold WNS (TNS)
     - -4.4 ps (-6.1 ps)
     - -3.6 ps (-8.3 ps)
   * - Slew, capacitance, fanout misses
     - 125 slew
     - none
   * - Area
     - 9,499 um2, 56%
     - 9,534 um2, 56%

Each reroute moved hold by up to 19 ps on the scan links of the in-flight
buffer, more than the 15 ps margin, so four scan inputs still miss hold
after round 2::

  u_inflight.entry_fine[1794]_reg/SI  220.2  216.6  -3.6 (VIOLATED)
  u_inflight.entry_fine[936]_reg/SI   203.2  201.1  -2.1 (VIOLATED)
  u_inflight.entry_fine[1069]_reg/SI  203.5  202.2  -1.3 (VIOLATED)
  u_inflight.entry_fine[946]_reg/SI   201.1  199.9  -1.2 (VIOLATED)

A third round was tried and stopped for time. Its repair reached +15.0 ps
with 35 buffers, but legalization moved 754 cells by up to 18 um, so it
would have rerouted 15,508 nets again. The final database and the views of
the slice are made from round 2.

A partial reroute converged here from a clean start. The stall of run 016
came from a second attempt that kept the first attempt's unfinished wires.
