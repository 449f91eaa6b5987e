015 Slice, clock tree and global routing on the new grid
========================================================

The slice was placed on the grid of run 014 and taken through ``make
slice-cts`` and ``make slice-grt`` on four threads.

Hold after the tree
-------------------

The tree stage repaired hold to +5 ps and still ended with -1.3 ps. On the
placement of an earlier attempt (M6 straps every 5.4 um) it ended at
-17.3 ps, with the same figure after a second repair round in the same
session. A fresh session on the written database found 203 hold misses
there that the tree's own session had passed, and fixed them with 222
buffers::

  [INFO RSZ-0046] Found 203 endpoints with hold violations.
      0 | ... | -17.275 | -376.091 | u_inflight.entry_coarse[795]_reg/SI
  final | ... |   5.010 |    0.000 | u_request_fifo.g_entry[3].lpn_q[28]_reg/SI

The global-route stage now repairs hold once more on placement estimates
before it routes, and found 236 misses on this run's tree (258 buffers).

Clock wires on low metal
------------------------

Global routing then read hold at -82.7 ps (TNS -17,825 ps), every miss a
scan link into the in-flight buffer. The capture clock's last buffer took
148 ps at the fast corner::

  24.4  23.6  148.1  278.6 ^ clkbuf_leaf_1_u_inflight.g_entry[4].fill_clk/Y (BUFx16f_ASAP7_75t_L)

Its net spans 60 um of a 7 um wide column of flops, and the router had
taken it on M1 to M3 (guides M3 29, M2 30, M1 20, M4 6), while the tree was
built and timed on an M5 wire. Clock nets are now routed from M4 up.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Hold TNS
     - Usage, overflow
   * - Clocks on M2 to M6
     - +0.3 ps
     - -82.7 ps
     - -17,825 ps
     - no overflow
   * - Clocks on M4 to M6
     - +5.0 ps
     - -35.1 ps
     - -2,737 ps
     - 29.7%, no overflow

The tree still leaves 128 to 370 ps of latency between the ungated
registers and the SRAMs and deep gated branches, and took 6,590 hold
buffers. Reordering each chain by clock leaf would remove most of them and
is not done.

The slice's own drop check on the tree database reads 0.91% (run 014).
