016 Slice, detailed routing and the ECO stage
=============================================

The slice of run 015 was routed on ten threads. Detailed routing converged
from 9,728 violations after the first pass to none in 49 minutes. On the
extracted wires at both corners::

  worst slack max 17.4
  tns max 0.0
  worst slack min -39.6
  tns min -3492.6

The 3,718 hold misses are again scan links between clock branches, mostly
in the in-flight buffer, 40 ps less than the -82.7 ps of global routing with
the clocks on low metal (run 015).

Faults in the ECO stage
-----------------------

Three faults of the tools stopped the first ECO round, each at a new point.

- ``repair_timing`` on a routed design estimates every net it changes with
  the incremental global router, whatever source the parasitics come from.
  That router aborted on the net between a hold buffer and a scan input::

    [ERROR GRT-0183] Net net8202: heap underflow during 3D maze routing.

  Placement estimates from ``estimate_parasitics -placement`` mixed with the
  SPEF stopped the repair instead (EST-0104, inconsistent parasitics state).
  The stage now tells the repair that the design is not routed and sets the
  parasitics source to placement, so unchanged nets keep the SPEF and changed
  ones get placement estimates. A probe of this repair on the routed database
  inserted 3,119 hold buffers and reached +15.0 ps hold with setup unchanged
  at +17.4 ps. The whole design is then routed globally again.
- The detailed router stopped on a pin of an untouched flop next to new hold
  buffers::

    [ERROR DRT-1231] Pin u_inflight.entry_fine\[341\]_reg/D does not have access point

  The stage now takes the wires off every net of a cell within 0.6 um of a
  changed cell, 30,762 of the 38,719 nets, and where the router still stops
  on such a pin, it takes that pin's net off too and routes again. That
  happened once more (``u_read.s3_way_data[81]_reg/D``), and the second
  attempt starts detailed routing from the beginning.
- Counting the new fill cells as changed cells took in nearly every net. Fill,
  decap and tap cells are now left out of the changed cells.

Result
------

The first ECO round inserted 3,119 hold buffers. Its detailed routing, on
ten threads beside the top's, ran for 2 hours over the two attempts and
stopped converging: the second attempt went from 15,619 violations to 2,401,
1,943 and then 1,077, and stayed at 1,077 from the fifth to the 14th
iteration. The run was stopped there, so the slice has no ECO database, no
final database and no GDS on this flow. The likeliest cause is that the
new routes meet wires of nets that kept their old routing, which the router
does not rip up. The next attempt should take every signal wire off and
route the whole slice again on the new guides, or go back to the incremental
global router with the net that aborted it rerouted by hand.
