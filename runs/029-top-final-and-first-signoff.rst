029 Top, final database from the routed layout and first sign-off run
=====================================================================

The top routed in run 025 was taken to a final database, GDS and
``signoff`` without its ECO rounds, hold fix or slew repair, so that every
sign-off check of the top would have run once. ``flow/final.tcl`` was run
by hand with ``SOURCE_DB=build/l2p_top/5_2_route.odb`` on eight threads
(the Makefile's final database comes from the slew repair, after the ECO
rounds and the hold fix), then ``make -o build/l2p_top/6_final.odb
build/l2p_top/6_final.gds``. The slice's files in the build folder were
those of runs 026 and 027. Then ``signoff run signoff/l2p_top.toml -j 11
--record`` ran beside ``make -k static-checks`` and ``make
static-picture``.

Final database, flow's mode, extracted
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS
     - +10.3 ps, TNS 0
   * - Hold, FF
     - -43.6 ps (TNS -7,807.5 ps)
   * - Area
     - 78,173 um2 with the slices and trackers; SLVT 3.2% of cells
   * - Routing
     - no overflow, 0 violations
   * - Slew misses
     - 108

Sign-off
--------

It took 38 minutes on eleven cores and ended::

  SIGNOFF FAIL l2p_top (not signed off): 18 passed; failed: size, equiv,
  rtl, structure, crossings, power, ir, clocks, electrical, levels; open:
  slack

DRC passed with no violation of the 258 rules, on 196 of the die's 980
windows (sign-off's draw), and the GDS and database agree on every wire and
cell.

Checks that passed: lock, placement, grid, design, bench (17 of 17),
macros, parasitics, corners, coverage, gatesim (24 of 24), routing, DRC, LVS
(7 of 7; the slices traced to their pins and not inside), exceptions,
constrained, sdc and mutants. Checks that failed, each now a row of
``signoff/pending``:

- ``size``: only its pending row, which had nothing left to cover and was
  taken out.
- ``structure``: 14 constant outputs and 78 unread inputs not listed under
  ``[[allow]]``.
- ``electrical``: 108 pins over 320 ps of slew at SS, the worst the
  output-port buffers (470.3 ps); the ECO's slew repair did not run.
- ``clocks``: 23 clock pins over 60 ps at TT, the worst on the TAP's data
  register (127.3 ps); the ECO buffers such pins and did not run.
- ``slack``: setup -86.1 ps on one scan hop from a clk lockup latch to a
  pclk flop's scan input, in func, capture and mbist; hold -50.1 ps at FF
  on 1,123 endpoints, the worst the distributor's input skid registers.
- ``crossings``: 633 crossings with no ``[[crossing]]`` entry, and
  ``rst_n`` reaching the event queue's clock-gate enables.
- ``power`` and ``ir``: stopped on the sign-off file, whose
  ``power.macro_mw`` names ``fakeram_256x128``, a macro of the slices and
  not of the top's layout. No drop was computed.
- ``levels``: the slice's report of the same build says FAIL (its slew).
- ``equiv`` and ``rtl``: the slices' 16 ``scan_in`` pins, which scan
  stitching connects in layout; the ``[[inserted]]`` entry names only the
  top's own scan ports.

The project's own checks
------------------------

``make -k static-checks`` on the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, top over the slices' netlists and parasitics
     - FAIL: setup -86.1 ps at SS (the same scan hop), hold -59.8 ps
       (TNS -18,645.8 ps) at FF; over the slices' views hold -50.2 ps
   * - Static IR drop, slice
     - FAIL: 0.893% VDD, 0.836% VSS against 0.5%
   * - Static IR drop, top
     - PASS: 2.086% VDD, 2.357% VSS against 2.5%
   * - SLVT share
     - PASS: slice 1.1%, top 3.2%
   * - Slice utilization
     - FAIL: 56.3% against 53% +-3
   * - Aspect and channels
     - PASS: slice 1.490, top 1.259, widest channel 9.840 um
   * - Chain balance
     - PASS: slice 1,511 to 1,512, top 8,069 to 8,074

``make gatesim-scan-slice gatesim-reset-slice`` on the slice's final
netlist passed (four chains of 1,511 and 1,512 flops, seven control
outputs known after reset). The top's gate-level runs on its final
netlist were made by sign-off's ``gatesim`` check (24 of 24) and not by
``make gatesim``.

What it decides
---------------

The top's open items are those that its ECO stages answer (slew, far clock
pins, hold) and configuration entries of the sign-off file (allow,
crossing and inserted lists). The hold misses at the input skid registers
and the slice return paths come from the register tree's latency on the
routed wire (run 025), which the next top run balances first.
