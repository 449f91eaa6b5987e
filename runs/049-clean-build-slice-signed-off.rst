049 A build from an empty folder signs off the slice
====================================================

This run built both levels again from an empty build folder, in a clean
clone of main, on a new machine with no build results. The slice went from
synthesis to SIGNOFF PASS from committed files. The top was built on the
top RTL of commit ``7143413`` (the tracker and MBIST start changes) and
reached its ECO stages. This record covers the slice and the top up to
detailed routing.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Targets
     - Commit
     - Time
   * - 1
     - ``make slice-route``, then ``make top-synth`` beside it once the
       slice's clock tree was written
     - ``daacee4`` (top RTL of ``7143413`` applied)
     - 21:12 to 21:52
   * - 2
     - ``make top-route`` beside ``make slice-abstract`` (ECO rounds)
     - ``aa7f7c5``
     - 21:53 to 23:28 (top), 22:07 to 23:01 (slice)
   * - 3
     - ``make slice-abstract``: hold fix at 15 ps, stopped by hand in its
       whole reroute
     - ``aa7f7c5``
     - 23:02 to 23:45
   * - 4
     - ``make slice-abstract``: hold fix at 10 ps, slew repairs,
       threshold-voltage swaps, final database and views
     - ``d3df45b``
     - 23:45 to 00:12
   * - 5
     - ``make signoff-slice SIGNOFF="signoff run --record"`` beside the
       top's ECO stages
     - ``d3df45b``
     - 00:16 to 00:27

The top's RTL at ``7143413`` differs from ``daacee4`` only in three top
files, which no slice stage reads. Commit ``aa7f7c5`` changes only
``flow/reroute.tcl`` and ``flow/eco.tcl``, which no stage before the ECO
rounds reads, and ``d3df45b`` changes the hold fix and the ``Makefile``'s
level settings.

Slice up to the ECO rounds
--------------------------

Synthesis, placement, clock tree and detailed routing gave the figures of
run 048 again, to the tenth of a picosecond:

::

  4_cts      setup +11.6 ps
  5_1_grt    setup +7.3 ps   hold +13.9 ps
  5_2_route  0 violations in 24 min 49 s (ten threads), peak 18.6 GB; setup +5.8 ps, hold -1.0 ps

Whole-design check after a partial reroute
------------------------------------------

Run 048 found that the second ECO round's partial reroute had ended with
no violation reported and left a data wire against a supply pad on M4.
Commit ``aa7f7c5`` ends every partial reroute with the detailed router run
once more with nothing to route, which checks the whole design and repairs
what it finds. On the clean detailed routes of this run it reported 0
violations in 5 min 38 s. The router's own ``check_drc`` was tried first
for this and reported 298 violations on the same clean routes, all on a
single net each (186 end-of-line keep-outs, 48 metal spacings, 37 corner
spacings), which the router does not count. It is not used.

::

  5_3_eco_1  535 cells changed, 11,286 nets rerouted: 7,750, 548, 276, 2, 0; whole-design check 0
  5_3_eco    147 cells changed, 3,974 nets rerouted: 2,927, 217, 110, 2, 0; whole-design check 2, 2, 2, 0
             setup +8.7 ps, hold -1.5 ps

The second round's check found the 2 violations that run 048's probe had
found at the same stage, and its own iterations cleared them.

Hold fix
--------

The ECO rounds left the same 27 load pins under the 15 ps margin as in run
048: ``u_read.raw[189]_reg/SI`` at -1.5 ps and 26 between 12.7 and 15.0 ps.
With the retry of ``aa7f7c5``, which takes off the nets named in the
leftover violations, the short nets of the cells within reach and every
clock net whose pins span a violation, with its tree rule put back:

::

  partial reroute: 515, 34, DRT-1231 (1 net taken off), 548, 42, 24, 22, 22, 21, ... 21
  21 violations: 10 nets named in them, 827 short nets of the 1111 cells beside them,
    69 clock nets across them (7 with their tree rule put back)
  attempt 2: 1,662, 84, 38, 21, ... 21
  attempt 3: 21, ... 21
  partial reroute failed: detailed routing left 21 violations in attempt 3

The whole reroute that followed was stopped by hand in its first
iteration. The violations were at the places of run 048 (for example
``net3173`` against a VSS pad on M3 at 106.725, 121.483 um, and
``u_fine0.macro_wdata[23]`` against a hold buffer's net on M2 at 19.219,
85.896 um). Taking off the clock nets beside them did not move them, so
the clock wires beside them are not what holds them there.

The 26 pins between 12.7 and 15.0 ps did not need a buffer. Commit
``d3df45b`` gives the hold fix a margin of its own (``LEVEL_hold_fix_margin``,
10 ps at the slice), and the ECO rounds keep 15 ps:

::

  1 load pins under the 10 ps hold margin
  pass 1: u_read.raw[189]_reg/SI at -1.5 ps, holdfix_5_4_hold_1
  partial reroute: 12, 0; whole-design check 0
  5_4_hold   setup +8.7 ps, hold +12.7 ps

Final slice
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 046
     - This run
   * - Slew repair, then second round
     - 
     - one cell changed, 2 nets rerouted; second round unchanged
   * - Threshold-voltage swaps
     - 
     - none needed
   * - Final, flow's timing
     - setup +30.9 ps, hold +5.0 ps
     - setup +8.0 ps, hold +12.7 ps, 9,570 um2 (53%)
   * - ``signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks, in 11 min: setup +8.0 ps (func, SS), hold
       +12.7 ps (FF), drop 0.290%, DRC 0 violations, LVS, routing 0
       violations

``signoff run --record`` rewrote the slice's rows of ``runs/signoff.csv``
(setup, hold, cell area, power and wire length moved).

The slice's picture is ``runs/img/l2p_slice_049.png``.

Top up to detailed routing
--------------------------

The top was synthesized on the new RTL (35,464 cells, 31 more than run 045)
and laid out on the views of this run's slice.

::

  5_1_grt    setup -19.8 ps (TNS -35.1 ps), hold +10.4 ps
  5_2_route  0 violations in 62 min 50 s (twelve threads, beside the slice's
             ECO rounds and hold fix), peak 25.8 GB; setup -57.3 ps (TNS -1,535.6 ps),
             hold +1.4 ps

Run 048 read -25.3 ps after detailed routing on the old RTL. The worst
paths end at ``u_event_queue.event_data[*]_reg``: ``promo_ready`` reaches
the event queue through its port buffer and a wire with 107.9 ps of delay
(325.6 ps of slew at the far pin), and the queue's load enable then drives
110 registers from one ``BUFx24`` over 90 ps of wire. The port's net
(``net1934``) does not cross the west slice in the M6 band beside its pin
(255.5 to 276.1 um): its guides run 44 um down on M3 in the strip, cross
on M6 at 212.6 um in the band below, and come back up 30 um on M5 in the
spine to the event queue at 134.8, 242.7 um. The top's ECO round found 87
cells to change and its setup repair ended at -56.5 ps (RSZ-0062).

The top's first ECO round
-------------------------

The round (``make top-final``, commit ``d3df45b``) changed 87 cells and
routed 1,289 nets again around them. Its detailed routing stopped twice:

::

  attempt 1: 1,506, 73, then DRT-1231 on u_counters.snapshot[161]_reg/D, its net taken off
  attempt 2: 1,568, 135, 129, then
    Error: checkConnectivity break, net net14745   (driver wire14857, a west port buffer)
    Error: checkConnectivity break, net net14747
    [ERROR DRT-0206] checkConnectivity error.
  attempt 2: 1 nets of pins without access taken off   (attempt 1's net again)

Both broken nets cross the west slice from a port buffer in the strip, and
each had a piece of M2 wire at 348.4 um not joined to the rest. The
round's retry read the whole stage log, found attempt 1's DRT-1231 there
again and took off the same net, so attempt 3 stopped in the same way, and
the stage was stopped by hand.

Commit ``6f9a3ac`` takes off the nets that the router's connectivity check
names, and reads only the attempt's own output, and routes the taken-off
nets globally again. Run as the same stage on the same database, it
stopped with DRT-0206 and no net to take off: the router prints the check's
findings to its output but not through its logger, so the attempt's file
written by ``tee`` lacks them. Commit ``96f55d7`` reads them from the
stage's log. Run as the same stage once more:

::

  attempt 1: 1,506, 73, DRT-1231, 1 net taken off
  attempt 2: 1,568, 135, 129, DRT-0206, 2 nets of broken routes taken off (net14745, net14747)
  attempt 3: 82, 65, ... 65 (20 iterations)
  Error: eco.tcl, 183 detailed routing failed or left violations in 3 attempts

The broken nets routed, and the round then stood at 65 violations: 29
cut-spacing-table violations, 25 of them on V6, 12 shorts, 9 end-of-line
keep-outs, 6 metal spacings, 5 minimum areas and 3 rechecks. The round's
fallback to a whole reroute comes only within its three attempts, so the
stage stopped. Why the reroute leaves cut spacing violations on V6, at
the M6 and M7 crossings, was not read further in this run.

Machine memory
--------------

The top's detailed routing (25.8 GB) and the slice's ECO stages (18.6 GB)
ran side by side. A memory guard outside the repository stops the slice's
router when less than 2.5 GB is free. It first matched the shell of the
slice's make recipe in place of the router and killed that shell, so make
stopped while the router went on and wrote the second ECO round's
database, which make then took as up to date. The guard now matches the
router's own process.

What was not run
----------------

``make signoff`` as one command was not run: the slice's sign-off ran
with ``make signoff-slice``, and the top stopped in its first ECO round.
The top's later ECO stages, its final database, its sign-off and every
own check of the top did not run, nor did the slice's own checks that need
the top (flat timing, summed drop) or the hand-off. The slice's layout of
this run was made at ``d3df45b``. Commits ``6f9a3ac`` and ``96f55d7``
change the retry of a stopped route, which none of the slice's stages
reached, but their stamps run the slice's ECO stages again at the next
``make``; that rerun was not made.
