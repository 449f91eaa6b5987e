040 Port registers balanced in the clock tree
=============================================

Sign-off's port skew at the top was 69.3 ps against the 50 ps window
(run 034), and a probe on run 038's routed top put the registers on the
functional port paths between 361.8 and 475.4 ps, a spread of 113.7 ps.

Cause
-----

A probe walked the clock path of every port register on run 038's
clock-tree database (placement estimates). 670 registers of ``clk`` lie on
port paths, with a mean arrival of 418.8 ps there. The late ones are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Arrival
     - Clock path
   * - ``u_distributor.lookup_held`` (48), ``lookup_skid`` (48)
     - 481 to 490 ps
     - four delay buffers (``delaybuf_21`` to ``24``) and a leaf buffer ahead of their clock gates, then a two-level gated tree
   * - ``u_distributor.fill_skid``, 7 of 125
     - 447 to 489 ps
     - a long-wire buffer behind the gated tree's leaf
   * - ``u_distributor.update_skid`` (66), ``update_held``
     - 380 to 399 ps
     - the gated tree behind a leaf of the root

The tree builder balanced the gates' inputs, not the registers behind
them: it delayed the lookup gates' branch as if the gates were sinks.

Change
------

``flow/cts.tcl`` balances the registers on port paths after the tree is
built and the constraints are read again. A register is off when it
arrives more than 30 ps from the mean of its clock's port registers. On
its clock path, the highest branch whose port registers are all off on the
same side by at least 15 ps, and are at least half of the registers it
clocks, is taken, no higher than the first clock gate. A late branch moves
one buffer nearer the root; an early one gets a ``BUFx8`` ahead of it. A
move that would put a port register off on the other side is left. Up to
six rounds run, with the timing updated after each. Only ``clk`` is
balanced, since the window of ``pclk`` and ``tck`` is ten times wider.

Trial in a copy of the top's placed database (outside the repository,
four threads)
------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Mean
     - Off late / early
     - Moves
   * - 1
     - 424.7 ps
     - 102 / 96
     - update gates behind new buffers (+29.0, +25.3 ps); lookup gates one buffer up (-28.2, -23.0 ps); the fill skid leaf up (-28.1 ps)
   * - 2
     - 425.3 ps
     - 99 / 0
     - lookup gates one more buffer up (-30.1, -27.2 ps)
   * - 3
     - 421.2 ps
     - 4 / 0
     - none: four fill skid registers left at +31.5 to +38.3 ps

Every port register of ``clk`` then lies within 38.3 ps of the mean on the
estimates, against 70 ps before. The clock-tree stage's repair came out at
setup -2.0 ps and hold +0.8 ps with 6,870 hold buffers (run 038: -2.0 ps,
+0.5 ps, 6,925). Global routing with the hold repair came out at setup
+0.2 ps and hold +2.8 ps, with no overflow, against -49.4 ps and -6.2 ps
in run 038's build, whose worst hold endpoint before the repair there was
a late fill skid register (-41.3 ps).

Searches of the balance
-----------------------

The first version took the highest branch whose port registers were all
late, with no bound: on the top it moved delay buffers that also clocked
other registers, and it took the scan and reset inputs for data ports,
which made 8,067 registers port registers. A version that took a branch
by the mean of its port registers moved the fill skid branch together
with registers that were not late and left the long-wire group later
than before (+61.9 ps). Both were dropped.

The slice
---------

The same stage on the slice's placed database found no port register off
by more than 30 ps (1,028 registers, mean 320.8 ps) and wrote a database
byte for byte equal to run 035's. With the database stamps of the
Makefile, the slice's later stages did not run again.
