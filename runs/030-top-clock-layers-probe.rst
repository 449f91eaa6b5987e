030 Top, clock nets routed from M4 (probe)
==========================================

Run 025 found the top's register tree 48 ps later on the global route than
the clock-tree stage had built it, because the top's clock nets were routed
from M2 up while the tree was built and timed on the M5 wire. The slice
already keeps its clock nets on M4 and above. This probe ran the top's
global-route stage again on run 025's clock-tree database, in a copy of the
flow outside the build folder, with the top's clock nets on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Global route
     - Clock nets from M2 (run 025)
     - Clock nets from M4 (this run)
   * - Overflow
     - 0
     - 0
   * - Setup WNS
     - +0.1 ps
     - +0.6 ps
   * - Hold WNS (TNS)
     - -46.5 ps (-40,321.1 ps), 2,109 endpoints
     - -20.7 ps (-1,255.0 ps)
   * - Wire
     - 540,736 um
     - 544,530 um

The overflow that had kept the top's clock nets on M2 in earlier runs did
not come back: the M6 bands have had their full capacity since run 018. The
slice-to-top paths no longer miss hold. What is left are the distributor's
input skid registers (``fill_skid``, ``update_skid``) on their input-port
paths, whose registers are clocked up to 20.7 ps later than the mean arrival
that the port budgets count from. The ECO repairs those on extracted wires.

``flow/routing.tcl`` now routes clock nets from M4 up at both levels. The
slice's values did not change (M4, M6, 10%), so its routed stages were not
run again for this edit: their stamp of the file was written afresh by hand.
A build from a clean checkout routes the slice exactly as before.
