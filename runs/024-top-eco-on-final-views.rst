024 Top, ECO on the routed slice's views
========================================

The routed top of run 018, whose tree was built on the views of the slice's
clock-tree stage, went into the ECO stage on the views of the routed slice
of run 021, on ten threads. Round 1 ran to its end. Round 2 was stopped in
its second router attempt: it could not have finished within the session,
and its result would not have been used, for the reason given last.

On the routed slice's views, before any change, the top read setup
-30.9 ps (TNS -88.2 ps) and hold -42.9 ps (TNS -19,301.5 ps). On the
clock-tree views, run 018 had read hold -35.0 ps (TNS -12,868 ps).

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1, from run 018
     - Round 2, from round 1 (stopped)
   * - Far clock pins buffered
     - 22 (20 on the TAP's data-register clock, 2 on the register tree)
     - none
   * - Slew repair
     - 132 misses, 31 buffers in 84 nets, 48 cells resized
     - 91 misses, 17 buffers in 62 nets, 29 resized
   * - Setup repair
     - 8 endpoints, 3 cells resized and 2 pin swaps
     - 50 endpoints, 1 buffer, 7 resized
   * - Hold repair, 15 ps margin
     - 5,762 endpoints, 2,641 buffers
     - 385 endpoints, 58 buffers
   * - Legalization
     - 6,233 cells, largest move 118.2 um, at 89% utilization
     - not read
   * - Reroute
     - every signal net (49,016), 39,107 of 52,465 cells near a change
     - 9,305 nets, 5,355 of 52,849 cells near a change
   * - Detailed routing
     - 16,723 violations after the first pass, none after 2 h 17 min
     - 23,338 after the first pass, 1,920 after the second; stopped on
       ``DRT-1231`` at ``u_event_queue.g_slice[1].entry[161]_reg/SI`` in
       the third, and again in the first pass of the retry
   * - Extracted setup WNS (TNS)
     - -45.8 ps (-525.4 ps)
     - none
   * - Extracted hold WNS (TNS)
     - -28.6 ps (-469.5 ps)
     - none
   * - Slew, capacitance, fanout misses
     - 51 slew, mostly the output-port buffers (up to 449.9 ps, against 320)
     - none
   * - Area
     - 78,638 um2, 89%
     - none

Round 1 ended its reroute with no violation (``Number of violations = 0``
in its log). Setup got worse after the reroute: the event queue's slice
return paths miss by up to 45.8 ps, at ``g_slice[0].read_pointer[1]_reg/D``
and the ``event_data`` registers. Hold misses moved to the distributor's
fill registers (``fill_held[31]_reg/D``, -28.6 ps).

Why round 2 was not used
------------------------

The top's tree was balanced against the slice's clock-tree views. The
routed slice's views give it a different clock latency, and before the ECO
5,762 endpoints missed hold on them. The repair then filled a core that is 89% used, the legalizer moved
cells up to 118 um, and the reroute gave back setup. A second round of
repairs on that basis would not mend the cause. The next top run takes its
tree from the routed slice's views, now that the slice is routed.
