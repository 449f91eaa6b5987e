017 Top, faults on the way to detailed routing
==============================================

The top was built from synthesis on the slice's clock-tree views of run 015,
with detailed routing and the ECO on ten threads. Three faults stopped it.

Overflow in the M6 bands
------------------------

Global routing ran into extra iterations at about one a minute. A separate
run with five iterations and a congestion report showed 4,123 overflowed
gcells, 3,834 of them on the ``fill_data`` bus, in whole rows across the
west slices::

  violation type: Horizontal congestion
	srcs: net:fill_data[24]
	comment: capacity:0 usage:1 overflow:1

The west buses cross the slices on M6 in the bands that the slice leaves
open, and the common 25% derate on every layer withheld a quarter of those
tracks. Without a derate on M6 (and 10% on M7) the same run left 1,334
overflowed gcells, and the full stage's extra iterations removed them::

  Total          4287262        920494           21.47%             0 /  0 /  0

Clock nets of the top stay on M2 and above. A first attempt kept them on M4
and above, as in the slice, and was stopped at the 16th extra iteration; the
attempt on M2 and above overflowed the same way, so the clock layers were
not the cause. M4 has not been tried again at the top.

Pins off the track grid
-----------------------

Detailed routing stopped after 40 minutes::

  [WARNING DRT-0418] Term u_tracker1.u_rf.u_macro/rclk has no pins on routing grid
  [ERROR DRT-0255] Maze Route cannot find path of net clkbuf_macro_4_net in worker of routeBox ( 123690 207480 ) ( 127680 211470 ).

Every failing route box lay on the east edge of the two west register files,
whose M4 pins are 24 nm squares. The register files stood on the row grid
(y = 6.210 and 178.200 um), which puts their pins between the top's M4
tracks. They now stand on the slices' 0.192 um grid (6.336 and 178.176 um).

Timing at global route
----------------------

On the rebuilt floorplan, global routing used 19.1% of the resources with no
overflow, and read::

  worst slack max -0.2
  worst slack min -56.1
  tns min -35513.3

Hold is left to the ECO stage on the extracted wires of the routed slice
views.
