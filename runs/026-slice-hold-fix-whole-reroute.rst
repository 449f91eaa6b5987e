026 Slice, hold fix with every signal net rerouted
==================================================

Run 023's hold fix rerouted only the nets near its new buffers and stopped
every time on a pin without an access point (``DRT-1231``) in the router's
third iteration. This run takes every signal wire off instead, as the ECO's
first round does, and routes the slice again as a whole on new guides. The
clock nets keep their wires, since no buffer is on them. A whole reroute
moves hold as an ECO round's does, so the margin is the ECO's 15 ps, up from
run 023's 8 ps. A port under the margin is now listed and left to the level
above, and only a port that misses hold stops the stage.

It started from the second ECO round's database and extraction (run 021)
and ran on five threads beside the top's layout stages, in a copy of the
flow outside the build folder, then the result went into the build folder
with the stage's stamps, and ``make slice-final slice-abstract`` made the
final database, GDS and views from it.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Load pins under 15 ps of hold, first pass
     - 729: 437 ``u_inflight.entry_fine`` scan inputs, 98
       ``entry_coarse``, 26 ``entry_ppa``, 16 ``entry_flips``, 53 scan
       inputs and 43 data inputs in ``u_read``, 16 in the request FIFO
   * - Buffers (``BUFx2_ASAP7_75t_R``)
     - 755 in two passes; none left under the margin on estimates
   * - Estimated after buffering
     - setup +19.6 ps, hold +15.0 ps
   * - Signal nets rerouted
     - 39,425
   * - Detailed routing, violations by iteration
     - 10,959, 1,473, 934, 42, 8, 4, 4, 0; 1 h 38 min on five threads,
       peak 16.6 GB
   * - Extracted, SS setup and FF hold, flow's mode
     - setup +18.4 ps, hold +5.2 ps, TNS 0 for both
   * - Slew misses on the extracted wires
     - 34, against none before the reroute: 32 ``entry_fine`` data inputs
       of the in-flight buffer at up to 382.6 ps against 320 ps, and two
       inputs of logic cells
   * - Area
     - 9,589 um2, 56%; SLVT 1.2% of cells

The reroute ended clean, so the stage finishes where run 023 did not. The
hold that the reroute gave back is 9.8 ps against the 15 ps margin, within
the 19 ps that earlier reroutes moved it by.

What it leaves
--------------

The reroute made 34 slew misses that the ECO rounds had closed. The nets
from one driver to eight flops of the in-flight buffer detour again when
every wire comes off, as they did after the ECO's first round, which is why
the ECO repairs slew with a 10% margin before routing. The hold fix repairs
no slew. Either the stage repairs slew with a margin before its reroute,
or the fanout of those drivers is split before the tree is built; both
rerun the stage.
