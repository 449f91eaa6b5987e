011 Slice, global and detailed routing
======================================

The slice of run 010 was routed by ``make slice-route``: global routing with
setup repair and the rows filled with decap and filler cells of every
flavor, then detailed routing on ten threads.

Global routing used 27.6% of the resources from M2 to M6 with no overflow::

  Total          1605739        443430           27.62%             0 /  0 /  0

Hold repair on global-route parasitics placed about one buffer in ten
seconds, 128 buffers in 20 minutes, so it was taken out of the stage and left
to the ECO stage on extracted wires. The first attempt also stopped at the
fill (DPL-0050, no filler for the SLVT implant) and was run again with
fillers of all three flavors.

Detailed routing converged from 9,528 violations after the first pass to none,
in 51 minutes. Timed on the extracted wires at both corners::

  worst slack max 37.2
  worst slack min -55.1
  tns min -10382.3

The hold misses are scan links between gated and ungated clock branches,
which read up to 40 ps worse on routed clock wires than on the M5 estimate
of the clock-tree stage.

The ECO stage repaired hold on the extracted wires and rerouted the 5,516
nets of changed cells. ``make slice-final`` then wrote the final database,
netlists, SPEF and GDS. On the final extraction::

  worst slack max 15.6
  tns max 0.0
  worst slack min -19.0
  tns min -81.3

The remaining hold misses are again scan links between clock branches. The
full sign-off run of the slice was not made in this session. An earlier
attempt of the routing stage was lost because a check after routing called a
command that this OpenROAD lacks. The stage now writes its database before
any check.
