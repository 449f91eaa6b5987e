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

The top through ``make``
------------------------

The database stamps of the Makefile came in with this run. Each stamp of
a database already built was written once from its checksum and given the
database's date, so that the built stages stayed built.

With the change committed, ``make -j3 build/l2p_top/6_final.gds`` ran the
slice's clock tree again, which gave a byte-identical database and stopped
there, and the slice's two ECO rounds, whose script had changed for the
top's whole reroute: both gave byte-identical databases, so nothing after
them ran. The top ran from its clock tree, with twelve router threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (placement estimates)
     - the same seven moves and four fill skid registers left as in the trial; setup -2.0 ps (TNS -5.1 ps), hold +0.8 ps
   * - Global route, after the hold repair
     - setup +0.2 ps, hold +2.8 ps, no overflow; the database equals the trial's byte for byte
   * - Detailed route
     - 0 violations in 1 h 27 min (15,459, 2,430, 1,693, 67, 3, 3, 0), beside the slice's second ECO round for its first 1 h 20 min; peak 23 GB with 41 to 43 GB in use on the machine
   * - Extracted, flow's mode
     - setup -54.0 ps (TNS -1,197.6 ps) on paths from the slices into ``u_event_queue``, hold -4.4 ps (TNS -6.1 ps); 248 pins over the slew limit, the worst output-port buffers (``output6254/Y`` 446.1 ps) and 2-input gates fed by one net (``_39416_/A2`` 423.1 ps)

Sign-off's timing checks on the routed database
-----------------------------------------------

``signoff run signoff/l2p_top.toml --only slack,clocks,electrical -D
stage=5_2_route -j 3`` judged the routed database before the ECO round (32
minutes). It is a trial of three groups on a database that is not the
final one, not a sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 040, routed
     - Run 034, final before any ECO
   * - Port skew, clk, SS / TT / FF
     - 45.7 / 33.8 / 35.7 ps, 0 of 673 registers over 50 ps (pass); worst ``u_response_return.g_slice[2].entry[221]_reg``
     - 69.3 ps at SS, 73 of 673 over
   * - Clock slew at TT
     - 22 of 8,407 pins over 60 ps, worst ``u_distributor.fill_skid[42]_reg/CLK`` 197.4 ps, behind the long-wire buffer of the fill skid branch
     - 33 over, worst 103.2 ps
   * - Setup, SS
     - -52.9 ps on 69 of 17,564 endpoints, worst ``demo_ready`` to ``u_event_queue.g_slice[3].read_pointer[0]_reg``
     - -30.6 ps on 11
   * - Hold, FF
     - -4.2 ps on 2 of 17,548 endpoints, ``fill_data[41]`` to ``u_distributor.fill_skid[41]_reg``
     - -29.3 ps at SS, -25.6 ps at FF on 112
   * - Slew, SS
     - 230 pins over 320 ps, worst ``output6254/Y`` 446.1 ps
     - 122 pins, worst 438.7 ps

Port skew passes in every mode and corner. Hold is nearly closed before
any ECO, and its two misses are in the fill skid group that the balance
left late. Setup, slew and the far clock pins are the ECO round's work.

ECO round, whole reroute
------------------------

The round (``flow/eco.tcl`` with ``ECO_REROUTE=whole``) buffered 26 far
clock pins, resized 53 cells and placed 61 buffers for slew, repaired setup
to +0.2 ps on its estimates (50 cells resized, 44 of them by threshold
voltage, 2 buffers, 1 clone), and placed 75 hold buffers for the 68
endpoints under the 10 ps margin: 263 cells changed. Every signal net,
48,564 of them, was routed again on new global routes with the clock wires
kept: 0 violations in 1 h 15 min (18,029, 2,325, 1,800, 42, 8, 8, 0), peak
27.1 GB, where the partial reroute of run 038 stood at 18,981 violations
in its third pass after 1 h 14 min.

.. list-table::
   :header-rows: 1

   * - Item
     - After the ECO round
   * - Flow's extracted timing
     - setup -27.3 ps (TNS -98.2 ps), worst ``u_distributor.fill_held[39]_reg/D``; hold -10.2 ps (TNS -33.3 ps), worst ``u_distributor.fill_skid[51]_reg/D``
   * - Sign-off trial (``--only slack,clocks,electrical -D stage=5_3_eco_1 -j 14``, 6 minutes), setup SS
     - -24.5 ps on 10 of 17,564 endpoints, ``fill_data[39]`` to ``u_distributor.fill_held[39]_reg/D``
   * - hold
     - -11.8 ps at FF on 10 endpoints, ``fill_data[51]`` to ``u_distributor.fill_skid[51]_reg/D``; -3.5 ps at SS on 2
   * - port skew, clk
     - 44.6 / 44.1 / 43.6 ps at SS / TT / FF, passing in every mode
   * - clock slew at TT
     - 7 of 8,407 pins over 60 ps, worst ``u_distributor.g_slice[0].u_queue.credits[1]_reg/CLK`` 105.5 ps
   * - slew
     - 65 pins at SS, 50 of them output-port buffers (worst ``output6364/Y`` 455.4 ps); 4 at TT, 1 at FF (``wire18615/A``)

Findings for the next run:

- The round's design repair left the output-port buffers as they were:
  each is a ``BUFx2`` at the spine's edge, driving its net across a slice
  to the west edge. The worst of them stood at 446.1 ps before the round
  and 455.4 ps after it. A probe on the routed database read the reason:
  with its extracted wires 248 pins miss the slew limit (``output6254/Y``
  446.1 ps), and with placement estimates, which the round's repair reads,
  none does. The slew repair stage, which repairs on the extracted wires,
  has not run on this top yet.
- The round buffers each far clock pin beside it. Among them were the
  fill skid registers 45, 50, 51 and 56 behind one leaf, and 38 to 47
  behind the long-wire buffer, the latest port registers. The three worst
  hold misses after the round are on these registers' input paths
  (``fill_skid[51]``, ``[45]``, ``[56]``: -11.8, -11.4 and -4.0 ps at FF in
  the trial), as their clock now comes later; the others are within 3.8 ps
  (``lookup_skid[5]``, ``u_event_queue.g_slice[0].entry[3]``).
- The stages after the round (hold fix, slew repair, final database) were
  not run, to end the session between runs: ``make`` was stopped when
  the hold fix began.
