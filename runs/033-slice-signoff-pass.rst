033 Slice, sign-off after the slew repair: SIGNOFF PASS
=======================================================

``signoff`` ran on the slice's final database, GDS and views as written
from run 031's slew repair, in all four modes at the slow, typical and fast
corners, on four cores, with ``--record``. It ended ``SIGNOFF PASS``, 27
checks passed, none open, in 38 minutes.

A first run of the same build half an hour earlier failed only because
``signoff/pending`` still held the slice's slew row, which it read at its
start; nothing else differed.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 027
     - This run
   * - Setup, worst mode and corner
     - +21.8 ps
     - +19.9 ps, func at SS, ``u_read.s3_way_hit[1]_reg`` to
       ``u_inflight.entry_fine[1150]_reg/D``
   * - Hold, worst mode and corner
     - +5.16 ps
     - +5.06 ps
   * - Slew at SS
     - 34 pins over, worst 382.6 ps
     - 0 over, worst 293.5 ps against 320 ps
   * - Clock slew at TT
     - pass
     - 49.6 ps against 60 ps
   * - Port skew at SS
     - pass
     - 30.3 ps against 50 ps
   * - Static drop (fed at the M6 pins)
     - 0.29%
     - 0.29% VDD, 0.29% VSS against 0.5%
   * - DRC, LVS, equiv, rtl, mutants, gatesim
     - pass
     - pass

The project's own checks on this database run with the top's run 034:
the slice's drop from the bumps through the top and its utilization stay
open there (``signoff/pending``).
