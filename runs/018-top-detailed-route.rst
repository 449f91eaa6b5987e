018 Top, detailed routing on the slice's clock-tree views
=========================================================

The top of run 017, with its register files on the track grid, was routed
on ten threads while the slice's ECO ran on ten more, so both ran slower
than alone. Detailed routing converged from 15,354 violations after the
first pass to none in 2 hours 10 minutes::

  [INFO DRT-0199]   Number of violations = 15354.
  [INFO DRT-0199]   Number of violations = 2200.
  [INFO DRT-0199]   Number of violations = 1425.
  [INFO DRT-0199]   Number of violations = 50.
  [INFO DRT-0199]   Number of violations = 0.

On the extracted wires at both corners, still on the slice's clock-tree
views::

  worst slack max -30.9
  tns max -88.2
  worst slack min -35.0
  tns min -12868.2

The ECO stage needs the routed slice's views and did not run, because the
slice's own ECO did not finish (run 016). The register files' pins routed
without the DRT-0255 faults of run 017.
