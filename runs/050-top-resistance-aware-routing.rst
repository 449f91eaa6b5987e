050 The top's bus crossings routed with the wires' resistance in the cost
=========================================================================

This run took the top on the current RTL (commit ``7143413``) from global
routing onward again, after a look at why run 049's worst path crossed the
west slice so far from its pin. The slice's ECO stages were run again first,
since commits ``6f9a3ac`` to ``2fd0d62`` change the scripts they read, and
its two ECO rounds once more for ``169bade``; the memory guard stopped the
second of them once, beside the top's detailed routing, and it was started
again. Every
stage ran in a clean clone of main, on a build folder copied from run 049's.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Targets
     - Commit
     - Time
   * - 1
     - ``make slice-abstract``: the slice's ECO rounds, hold fix, slew
       repairs, threshold-voltage swaps and views again
     - ``2fd0d62``
     - 03:00 to 04:08
   * - 2
     - Trials of the top's global routing in probe sessions on run 049's
       clock-tree database (outside the repository, two or three threads
       each)
     - 
     - 03:00 to 04:05
   * - 3
     - ``make build/l2p_top/5_1_grt.odb``: the slice's global routing
       stage, whose script changed, then the top's
     - ``3e78060`` (uncommitted until the result)
     - 04:05 to 04:21
   * - 4
     - ``signoff run signoff/l2p_slice.toml``
     - ``2fd0d62``
     - 04:13 to 04:25
   * - 5
     - ``make top-final``: detailed routing and the ECO round, then the
       sizing stage, stopped at 06:30 and run again with the later stages
       on ``d1f6ca8``
     - ``3e78060``, ``169bade``, ``d1f6ca8``
     - 04:23 to 07:36
   * - 6
     - ``signoff run signoff/l2p_top.toml --record -j 10``, beside ``make
       static-checks``, ``make static-picture`` and ``make gatesim``
     - ``d1f6ca8``
     - 07:37 to 08:09

The slice again
---------------

Every database of the slice's ECO stages came out byte for byte as in run
049 (``5_3_eco_1`` to ``6_final``, compared by checksum), so the changed
retries of a stopped route were not reached, and the slice's views did not
change. Its global routing stage ran again for the top's change below and
wrote the same database (checksum ``8958e0bf``), so no later stage of the
slice ran again. ``signoff`` on it: SIGNOFF PASS, 28 checks, setup +8.0 ps,
hold +12.7 ps.

Why the crossings strayed
-------------------------

A probe read the routed length of every net that runs between the port
strip and the spine on run 049's top after detailed routing, against the
half perimeter of its pins:

::

  462 crossing nets, mean excess 32.4 um, total 77.5 mm
  excess over 5 / 10 / 20 / 40 / 80 um: 305 / 282 / 248 / 187 / 49 nets

``net6669`` runs from ``input6716`` at (1.5, 264.5) to two cells at
(141.4, 262.0): its pins lie on one line in the band of M6 tracks that the
slice leaves free at 255.5 to 276.1 um, and its route went 46 um down the
strip on M3, crossed in the band below at 208.6 um, and came 44 um back up
in the spine on M7 and M5 (250.5 um for 143.9).

The global router's congestion map gives the bands a capacity of 4 tracks
in each 0.57 um cell of the grid, where the floorplan puts a bus on every
second free track. Spreading the 262 and 230 buses of a west slice evenly
over its 746 free tracks was tried in two ways:

* moving the pins and their strip buffers on run 049's clock-tree database
  and routing again: mean excess 42.6 um against 44.3 um;
* a new floorplan from it (``make`` to global routing in a scratch clone):
  the clock tree's port balance did not settle in six rounds (120 port
  registers more than 30 ps after the mean and 71 before), and global
  routing was still removing overflow after 21 extra iterations and 20
  minutes, where run 049's took 11 iterations and 2 minutes. It was stopped.

Global routing on run 049's clock-tree database, before any repair,
with the flow's layer settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Mean excess, um
     - Over 40 um
     - Setup, ps
     - TNS, ps
     - ``promo_ready``, ps
   * - as in the flow
     - 44.3
     - 279
     - -71.2
     - -2,623.6
     - -9.5
   * - ``-critical_nets_percentage 10``
     - 44.3
     - 279
     - -71.2
     - -2,623.6
     - -9.5
   * - ``-critical_nets_percentage 30``
     - 46.2
     - 284
     - -127.3
     - -9,033.0
     - -73.5
   * - ``-resistance_aware``
     - 38.6
     - 245
     - not timed
     - not timed
     - not timed
   * - ``-resistance_aware``, ``-critical_nets_percentage 10``
     - 38.6
     - 245
     - -13.2
     - -45.9
     - +10.2
   * - M3 and M5 derated by half in the strip
     - 46.3
     - 289
     - not timed
     - not timed
     - not timed

A derating of 0.9 on M3, M5 and M7 in the strip was stopped after ten
minutes of overflow removal. The crossings' lengths with the percentage of 10 equal those without it,
so the gain is the resistance-aware mode's. Commit ``3e78060`` routes the
top with ``-resistance_aware`` in every global routing call of
``flow/global_route.tcl``; the slice's calls are unchanged.

The top's global routing
------------------------

::

  run 049  5_1_grt  setup -19.8 ps (TNS -35.1 ps), hold +10.4 ps;
                    155 setup endpoints for the repair, 4,484 hold buffers
  run 050  5_1_grt  setup  +4.3 ps (TNS 0),       hold +12.0 ps;
                      3 setup endpoints for the repair, 3,727 hold buffers

The top's detailed routing
--------------------------

::

  5_2_route  0 violations in 68 min 37 s on twelve threads (14,052, 2,024,
             1,148, ..., 26, 1, 0), beside the slice's second ECO round,
             peak 25.6 GB
             setup -15.9 ps (TNS -15.9 ps), hold -3.1 ps (TNS -4.5 ps)

Run 049 read setup -57.3 ps (TNS -1,535.6 ps) and hold +1.4 ps at this
stage. The crossings as a whole strayed about as much as in run 049 (458
nets, mean excess 30.8 um, 183 more than 40 um longer than their half
perimeter, against 32.4 um and 187), but ``promo_ready``'s crossing
(``net1934``) now runs straight across its band: 153.2 um, 133.3 of them on
M6 and 17.4 on M7 in the spine, against 213.4 um with 49.2 on M3 and 29.7
on M5 in run 049. The mode puts the resistance of a net's wires into its
cost, so it is the nets whose wires cost most that it keeps short. The one setup endpoint under zero is ``u_tracker0.u_stage_gate``'s
clock-gate enable; ``promo_ready``'s paths into the event queue no longer
appear among the 20 worst of ``clk``.

The top's ECO stages
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reroute
     - Setup, hold after (SS, FF)
   * - ECO round (``5_3_eco_1``)
     - 116 cells: 8 slew buffers on 49 nets, one setup endpoint, 108 hold
       buffers at 10 ps of margin
     - 2,157 nets: 1,770, 84, 50, 0; whole-design check 0; 24 min on
       twelve threads
     - +7.6 ps, +8.7 ps (extracted)
   * - Sizing on the extracted wires (``5_4_size``)
     - 2 cells; 24 nets over their slew limit left to the slew repair
     - 33 nets (7 long ones of neighbours kept): 13, 0; whole-design
       check 0. Begun on four threads and stopped after 31 min, in the
       router's second pass; run again on twelve (commit ``d1f6ca8``), 20
       min
     - +21.7 ps, +8.7 ps
   * - Hold fix (``5_4_hold``)
     - 17 buffers for 17 pins under 10 ps
     - 428 nets (154 long ones of neighbours kept): 475, 7, 3, 0;
       whole-design check 0; 19 min
     - +21.7 ps, +10.0 ps
   * - Slew repair (``5_5_slew``)
     - 24 of the nets over the limit split halfway (28 pins over it before)
     - 48 nets: 741, 0; 12 min
     - +19.7 ps, +10.0 ps; 18 pins over the slew limit
   * - Threshold-voltage swaps (``5_6_vt``), final
     - 16 drivers swapped for slew, none for setup or hold
     - none
     - +19.7 ps, +10.0 ps; 17 pins over the slew limit

The 17 pins over the 320 ps limit in the final database are the inputs of
the slew repair's halfway buffers and of two output buffers on port
crossings of the west slices (up to 414.6 ps at ``slew_half_21_18758/A``),
and two registers of ``u_distributor.lookup_skid`` (349.1 ps). Their
drivers are the output crossings' ``BUFx12f`` port drivers at the spine's
west edge. A halfway buffer of a crossing falls over a slice, which has no
rows, and is legalized at the strip or the spine, so the long half stays
(the weakness ``ECO repair on placement estimates`` in the README). The
top has one slew round (``top_slew_rounds`` unset), so no second repair
ran on the first one's extracted wires. The final database has 48,578
cells (3.0% SLVT) and 83,209 um2 of cells (87% of the rows).

Sign-off and own checks
-----------------------

``signoff run signoff/l2p_top.toml --record -j 10`` on the final database,
with the ``l2p_top:slack`` pending row taken out first:

::

  PASS  slack        84 of 84 items passed, 332 s
  FAIL  electrical   13 of 25 items passed, 327 s
          fail slew/func/SS: 17 pins over; worst slew_half_21_18758/A 0.4146 ns (at most 0.32), slew_half_5_18742/A 0.4072 ns (at most 0.32)
          (the same 17 pins in every mode at SS, TT and FF)
  FAIL  parasitics   0 of 3 items passed, 325 s
          fail SS: 1 of 49709 loaded nets have no or partial parasitics (unrouted or open?): net5692
  FAIL  lvs          6 of 7 items passed, 548 s
          fail opens: 1 of 49822 nets open: net5692 (_32904_/A on M1 at 141.993 103.005 um does not reach _33787_/B)
  FAIL  routing      5 of 6 items passed, 694 s
          fail opens: 1 of 49820 signal nets open: net5692 (_32904_/A on M1 at 141.993 103.005 um does not reach _33787_/B)
  PASS  ir           2 of 2 items passed, 577 s
  PASS  gatesim      24 of 24 items passed, 659 s

``net5692`` (``place5733``'s output to ``_32904_`` and four ``AND2x2``
gates, 134.3 um) is the only open net. Its wires changed in the ECO round
(134.36 um after detailed routing, 134.26 um after the round) and in no
later stage; the round's router and its whole-design check reported no
violation, and the flow's extraction gave its timing from the wires it
has. No stage of the flow checks a net's connectivity after a reroute.

``make static-checks`` on the final databases passed:

::

  PASS flat_setup: worst slack +8.0 ps, TNS 0.0 ps at the slow corner
  PASS flat_hold: worst slack +7.5 ps, TNS 0.0 ps at the fast corner
  PASS ir_drop_VDD: 13.00 mV, 1.857% of 0.7 V (limit 2.5%, 17.50 mV)
  PASS ir_drop_sum_VDD: 13.00 mV here and 3.29 mV below, 16.29 mV, 2.327% of 0.7 V (limit 3%)
  PASS ir_drop_VSS: 14.90 mV, 2.129% of 0.7 V (limit 2.5%, 17.50 mV)
  PASS ir_drop_sum_VSS: 14.90 mV here and 2.82 mV below, 17.72 mV, 2.531% of 0.7 V (limit 3%)
  PASS slvt_share: 1452 of 49010 standard cells SLVT, 3.0% (limit 32%)
  PASS aspect: 283.392 x 354.510 um, height over width 1.251 (1.250 +-5%)
  PASS channels: widest channel 9.894 um over 5 um or more (limit 10 um)
  PASS edge_strips: widest strip to the die edge 8.000 um (limit 10 um)
  PASS chain_balance: longest 8075, shortest 8070, 0.06% over the shortest (limit 2%)

The top's picture is ``runs/img/l2p_top_050.png`` (``make static-picture``).

The sign-off's verdict and figures:

::

  PASS  drc          3 of 3 items passed, 1689 s
  PASS  clocks       44 of 44 items passed, 633 s
  SIGNOFF FAIL l2p_top (not signed off): 24 passed; failed: routing, lvs,
    parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt,
    faults, record
  setup_slack_ns=0.019728 hold_slack_ns=0.006471 cell_area_um2=7050.2
  wire_length_um=4.5904e+05 power_mw=198.24 timed_endpoints=71284

``--record`` rewrote the top's rows of ``runs/signoff.csv``. ``signoff/pending``
has rows for the four failed checks in place of the ``l2p_top:slack`` row.

``make gatesim`` on the final netlists passed: the cell models, scan shift
through the four chains of each level (1,511 to 1,512 and 8,070 to 8,075
flops), four-state reset of both levels, and the three MBIST runs (clean,
a stuck bit in a ``fakeram_256x128`` and in a ``fakeregfile_128x64``; 2,567
cycles from start to done).

What was not run
----------------

The hand-off (``make handoff``, ``make static-views`` and ``make
handoff-results``) was not run on this run's databases. No ECO for the open
net or the slew pins was tried in this run.
