046 The slice's last slew misses, and ECO reroutes that keep the clock wires
============================================================================

Run 043 left the slice with eight pins of one net over the slew limit:
``wire13831`` (BUFx16f, already SLVT) at 44.4, 40.2 um drives eight
``u_inflight.entry_fine`` flops at 43.3 to 44.2, 133.5 to 136.5 um, 95 um
away. The net was not over the limit before the slew repair
(``5_5_slew``). That stage split 20 other nets and resized the driver's
input side, which took the net's wires off, and its new route reached
329.8 ps at SS against 320 ps. Nothing after the slew repair repairs slew
on extracted wires.

Second slew round
-----------------

The Makefile runs ``flow/slew_fix.tcl`` a second time for a level that
sets ``LEVEL_slew_rounds = 2`` (the slice), on the first round's extracted
wires, as ``5_5_slew_2``. With nothing over the limit it passes the
database on. Here it split the one net halfway:

::

  8 slew and capacitance misses on the extracted wires
  net13827: 8 late loads 96.5 um from the driver, buffer slew_half_1_ at (44.4, 87.7)
  1 cells changed, 2 nets rerouted: the changed cells' nets

The stages before it (the ECO rounds, the hold fix and the first slew
round) were not run again. Their databases come from run 043 and were
built by the earlier ``flow/eco.tcl`` and ``flow/reroute.tcl``, which
differ from the committed ones only by the change below. The clean build
runs every stage on the committed scripts.

The router rerouted clock nets that it was not given
----------------------------------------------------

The ECO stages take the wires off the nets of changed cells and let the
detailed router route them among the kept wires. Every such reroute of the
slice moved hold by up to 20 ps, and at the top the partial reroutes never
finished (runs 038, 039). The routes of the first slew round were compared
net by net with those of the hold fix before it, in DEF, with the
non-default-rule tokens left out:

::

  nets in both 40,150, routes changed 88
  taken off by the stage 56 (the 28 changed cells' nets)
  changed without being taken off: clk_regs, clknet_0_clk, clknet_0_clk_regs,
    clknet_0_u_inflight.g_entry[*].fill_clk and alloc_clk, delaynet_*_clk, ...

Every net that changed without being taken off carried one of the tree
builder's double-spacing rules (``CTS_NDR_0`` to ``CTS_NDR_17``, on 61
nets): the clock roots, the gated roots and the delay nets. The router
routes those again on every run, so each ECO moved the clock arrival of
every register below them, and iteration 0 of the first slew round counted
1,174 violations for 56 rerouted nets (197 shorts on M5, 183 on M3).

``flow/reroute.tcl`` now takes the rule off every routed net before an
ECO's detailed routing (``keep_rule_wires``). The kept wires were drawn
under the rule, so they keep its spacing, and the router no longer touches
them. A net whose wires were taken off keeps its rule. The second slew
round was the first stage to run with it:

.. list-table::
   :header-rows: 1

   * - Reroute
     - First slew round (run 043)
     - Second slew round (this run)
   * - Nets taken off
     - 56
     - 2
   * - Other nets whose routes changed
     - 32, 39 of them under a clock rule
     - none
   * - Violations after iterations 0, 1, 2, ...
     - 1,174, 120, 92, 6, 6, 0
     - 38, 1, 0
   * - Router time, ten threads
     - 24 min 35 s
     - about 10 min
   * - Setup, hold before and after (SS, FF)
     - -18.6 / +3.2 to -24.3 / +4.9 ps
     - -24.3 / +4.9 to -24.4 / +5.0 ps

Final database
--------------

The threshold-voltage stage swapped one cell, and the final database reads:

::

  worst slack max 30.9
  tns max 0.0
  worst slack min 5.0
  tns min 0.0
  Design area 9653 um^2 53% utilization.
  LVT 18740 cells 18.5%, RVT 81019 cells 80.2%, SLVT 1269 cells 1.3%

with no pin over its slew, capacitance or fanout limit.

Sign-off
--------

``signoff run signoff/l2p_slice.toml --record -j 4`` on the final
database (about 24 min on four jobs) passed every check but two, and both of
those failed only because their pending rows had nothing left to cover:

::

  FAIL  electrical   25 of 26 items passed, 1068 s
          fail pending/*: nothing fails under the pending row l2p_slice:electrical: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row l2p_slice:record: remove the row
          note: 21 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL l2p_slice (not signed off): 27 passed; failed: electrical, record; ...

Both rows were removed from ``signoff/pending``. The run's figures are now
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 043
     - This run
   * - Setup slack, SS (func, capture, mbist)
     - +30.8 ps
     - +30.9 ps
   * - Hold slack, FF
     - +4.9 ps
     - +5.0 ps
   * - Pins over the slew limit
     - 8, worst 322.8 ps at SS, 327.0 ps at FF
     - none
   * - Static drop (sign-off, ideal supplies at the M6 pins)
     - 0.29%
     - 0.29% (2.03 mV)
   * - Clock slew at TT, skew, port skew
     - not recorded
     - 50.3 ps, 83.4 ps, 44.0 ps
   * - Utilization
     - 53.3%
     - 53.3%

With the rows removed, ``signoff run signoff/l2p_slice.toml -j 4`` on the
same layout, into the same folder, passed:

::

  SIGNOFF PASS l2p_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The ECO rounds and the hold fix were not run with the rule change, and the
slice has not been built from an empty build folder at the revised outline.
