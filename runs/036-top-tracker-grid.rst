036 Top, denser M5 over the trackers (probe)
============================================

Run 032 found sign-off's static drop at 2.52% of VSS against the top's
2.5% share, beside ``u_tracker0``'s register file at the south edge. A
tracker's supply pins are horizontal M4 rails across its 8.36 um width,
and the spine's M5 straps, at a 5.4 um pitch, crossed each tracker with a
single VDD and VSS pair. The trackers' macro grid in ``flow/pdn_top.tcl``
now lays its own M5 straps at 2.7 um (three pairs across a tracker),
connected down to the M4 rails and up to the spine's M6 straps.

The grid stage was run twice in a copy of the flow outside the build
folder, on the same floorplan (the top on the slice's clock-tree views),
once with the committed script before the change and once after it. The
stage's own drop model spreads the budgets of the requirements over the
macros and taps; its worst point lies elsewhere (12.30 mV, 1.95%, in both
runs), so the figure to compare is the drop read at the trackers' own
supply nodes in ``reports/2_2_ir_VSS.csv``.

.. list-table::
   :header-rows: 1

   * - Tracker grid
     - Spine straps only
     - Own M5 straps at 2.7 um
   * - M5 straps on ``u_tracker0``
     - 2
     - 6
   * - Vias on ``u_tracker0`` (all supply layers)
     - 162
     - 366
   * - VSS drop at ``u_tracker0``
     - 8.33 mV
     - 5.74 mV
   * - VSS drop at ``u_tracker2``
     - 6.94 mV
     - 4.99 mV
   * - Stage's worst drop
     - 12.30 mV (1.95%)
     - 12.30 mV (1.95%)

Sign-off's figure is read on the final layout with the design's own power,
so the change is judged again there; the ``l2p_top:ir`` row stays until it
is.
