042 The top to its final database, with threshold-voltage swaps after the last reroute
======================================================================================

Run 041 left the top after its hold fix (``5_4_hold``: setup -74.0 ps,
TNS -1,474.5 ps, hold -1.6 ps, 46 slew pins over) with its slew repair
failed: the reroute of 79 nets on kept wires stayed at 229 violations.
The first 13 entries of the router's report, read before this run
overwrote it, were metal spacing violations between kept clock wires and
the supply rails or another clock net; the other 216 were not read, and the
comment in ``flow/slew_fix.tcl`` speaks of all 229 as the first 13 were.
Every reroute of
every net had moved setup by tens of ps, and no stage repaired setup after
the last one.

Changes
-------

1. ``flow/slew_fix.tcl`` routes every signal net again, and the changed
   cells' clock nets, where the level asks for the whole reroute
   (``ECO_REROUTE = whole``, the top). The slice keeps the reroute of the
   changed cells' nets.
2. ``flow/vt_fix.tcl``, a new top-only stage ``5_6_vt`` between the slew
   repair and the final database (``top_vt_swap = 1`` in the
   ``Makefile``). The kit's R, L and SL flavours of a cell share its size
   and pins, which the stage checks for every swap, so no wire changes and
   the slew repair's extraction stays valid. On those wires, at both
   corners:

   - the driver of each net with a cell pin over its slew limit is tried at
     its faster flavours, nearest first, and the best is kept;
   - up to eight passes over the setup endpoints under 5 ps: along each
     one's worst path (the launching register too, the clock network left
     out), the single swap to a faster flavour that raises its slack most;
   - then the hold endpoints under 0 ps, with swaps to slower flavours;
   - every swap is kept only if the worst and total slack of its own kind
     do not fall, the worst slack of the other kind stays above the lesser
     of its start and zero, its total does not fall, and the SL share stays
     under 28% (sign-off's limit is 32%).

Trial
-----

A first version without the slew step ran on a copy of run 041's hold-fix
database with its extracted wires (three threads, about four minutes): 87
swaps took setup from -74.0 ps (TNS -1,474.5 ps) to -43.9 ps (TNS -70.0 ps)
and hold from -1.6 ps to +0.8 ps. The two endpoints left,
``u_distributor.fill_held[43]`` and ``[44]``, are input-port paths from
``fill_data``, on which no swap raised the slack: the port's wire loads
it with 42.1 fF (111.3 ps), two more long wires follow, and the capture
register's clock arrives 85 ps before the register that the port budget is
counted from.

Results
-------

Slew repair (``5_5_slew``, 12 router threads): 46 slew and capacitance
misses on the hold fix's extracted wires; two nets split halfway, and the
repair resized 17 cells and added 22 buffers. 41 cells changed, and every
signal net (48,714) was routed again. The router's violations after each
iteration were 17,954, 1,792, 1,178, 35, 1, 1 and 0; detailed routing took
1 h 16 min at a peak of 26.9 GB. On its extracted wires setup was
-104.6 ps (TNS -5,241.1 ps) and hold +0.4 ps, with 33 slew pins over. The
worst setup path runs from the ``lookup_rsp_ready`` port (450 ps budget,
34.8 fF of port wire, 110.0 ps) through three buffers and six gates to
``u_response_return.g_slice[3].count[3]_reg/D``. This reroute moved setup
by 30.6 ps against the hold fix's database, as the two reroutes before it
had done.

Threshold-voltage swaps (``5_6_vt``, on the slew repair's wires):

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - setup (flow's report, both corners loaded)
     - -104.6 ps, TNS -5,241.1 ps, 109 endpoints under 5 ps
     - -20.7 ps, TNS -32.1 ps, 2 endpoints under 0 ps
   * - hold (the same)
     - +0.4 ps
     - +0.4 ps
   * - pins over the slew limit (the final database's own report)
     - 33
     - 13
   * - swaps
     -
     - 121: 23 slew-net drivers (the output-port buffers and one inverter), the rest on setup paths; none for hold
   * - SL share
     - 3.0% (1,457 of 48,829 cells)
     - 3.2% (1,568)

The ten slew nets left unswapped are driven from input ports
(``lookup_req_data``, ``fill_data``): their loads are the first buffers of
the port nets, which the port's driving cell in the SDC drives over the
wire across a slice. The setup endpoints left are
``u_distributor.fill_held[44]_reg/D`` (-20.7 ps, from ``fill_data[44]``)
and ``u_response_return.g_slice[1].read_pointer[2]_reg/D`` (-11.5 ps, from
``lookup_rsp_ready``); no swap on either path raises its slack.

The first run of the stage (without its slew step) gave the same setup and
hold and left 33 slew pins; a sign-off run on that final database was
stopped after six minutes, when its ``slack`` and ``electrical`` checks had
read setup -17.3 ps on two endpoints and 33 slew pins at SS, to add the
slew step. Its figures were not recorded.

Final database (``6_final``), flow's report on its extraction: setup
-20.7 ps (TNS -32.1 ps), hold +0.4 ps, 13 slew pins over, cell area
78,654 um2; LVT 26.6%, RVT 70.2%, SLVT 3.2% of the cells (fill cells
counted). GDS streamed with no orphan cell.

Sign-off
--------

The first full run (nine cores) on this final database ended SIGNOFF
FAIL on bookkeeping alone: its ``ir`` and ``clocks`` checks passed every
item, and failed only because ``signoff/pending`` still held rows for them
(``nothing fails under the pending row``). Those rows were removed, the
``slack`` and ``electrical`` rows given this run's figures, and the whole
run repeated (14 cores), which wrote ``runs/signoff.csv``
(``signoff run signoff/l2p_top.toml --record``):

``SIGNOFF OPEN l2p_top (not signed off): 27 passed; open: slack,
electrical``, in 32 minutes. The open items are the same in both runs, with
the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (open)
     - setup -17.3 ps at SS on 2 of 17,564 endpoints in func, capture and
       mbist: ``fill_data[44]`` to ``u_distributor.fill_held[44]_reg/D``,
       and ``lookup_rsp_ready`` to
       ``u_response_return.g_slice[1].read_pointer[2]_reg/D`` (-8.1 ps);
       setup passes at TT and FF and in shift. Hold passes in every mode
       and corner, worst +0.3 ps at FF (``fill_data[109]`` to
       ``u_distributor.fill_skid[109]_reg/D``).
   * - electrical (open)
     - slew: 13 pins over 320 ps at SS, worst ``wire18899/A`` at 389.0 ps
       (a load of the ``lookup_req_data[14]`` port net) and
       ``output6369/Y`` at 362.4 ps; one pin at TT (350.9 ps) and at FF
       (332.3 ps), the same ``wire18899/A``. Capacitance passes.
   * - clocks
     - pass: clock slew 51.9 ps at TT against 60 ps; port skew of ``clk``
       44.6 ps at SS against 50 ps, in every mode
   * - ir
     - pass: VDD 1.74%, VSS 1.87% against 2.5%
   * - drc, lvs, routing, gatesim, equiv, power, mutants, coverage and
       the rest
     - pass; power 198.8 mW on the workload at TT; mutants 29 of 30 and
       20 of 20 in control, the survivor the listed one in
       ``l2p_mbist_sequencer``; coverage 99.8% of lines, 99.5% of
       branches. The DRC deck ran on 196 of the die's 980 windows, as
       sign-off draws them; the other windows were not checked in this run.

Own checks
----------

On the final files of both levels, with the top's new final database
(``make -k static-checks``, four threads a session):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, top over the slices' netlists and parasitics
     - setup -6.8 ps (TNS -6.8 ps) at SS; hold -4.5 ps (TNS -11.5 ps) at
       FF, worst ``fill_data[109]`` to ``u_distributor.fill_skid[109]_reg/D``,
       then ``fill_data[89]`` and ``update_data[64]``; fail, listed
   * - the same script over the slice's views
     - setup -18.0 ps, hold -0.8 ps
   * - static drop, top, 1.25 times the worse of full-rate traffic and MBIST
     - VDD 2.086%, VSS 2.357% against 2.5%; pass
   * - static drop, slice
     - VDD 0.893%, VSS 0.836% against 0.5%; fail, listed (unchanged
       slice)
   * - SLVT share
     - top 3.2% (1,568 of 49,261 cells), slice 1.1%; pass
   * - aspect, channels
     - top 1.259 against 1.25 +-5%, widest channel 9.84 um; pass
   * - slice utilization
     - 56.3% against 53% +-3; fail, listed (unchanged slice)
   * - chain balance
     - top 8,069 to 8,074 (0.06%), slice 1,511 to 1,512; pass

``make -j 4 gatesim`` on the final netlists: scan shift through the
slice's four chains and the top's four chains with their slices, four-state
reset of both levels (no control output unknown), and the three MBIST runs
of all 16 macros through the TAP (clean, a stuck bit in a
``fakeram_256x128`` and one in a ``fakeregfile_128x64``, each found), each
2,567 cycles from start to done against 3,500; all pass.

``make top-abstract`` wrote the top's LEF and one Liberty file a corner,
each corner in a session of its own, and
``make build/handoff/l2p_top/l2p_top.gds`` the hand-off folder: GDS, LEF,
Liberty and SPEF a corner, netlist, the constraints of the four modes, the
chain order and the TAP codes.

Build cache
-----------

``make top-abstract`` without the ``-o`` options of the top's build reached
the slice's detailed-routing views, whose database stamp was newer than
them after the slice's rebuild in run 041, and rewrote the slow view. It
was stopped; the stop deleted ``abstract_route/l2p_slice.lef``. The views
were written again from the rebuilt slice database, and all four files
came out with the checksums in the top's ``views_route`` stamp, so the
rebuilt slice's detailed routing gives the views that the top's layout
was built on.

After the top's sign-off, the slice's first ECO round ran again on the
rebuilt slice database (``make build/l2p_slice/5_3_eco_1.odb``, ten
router threads, 40 minutes, peak 19.1 GB). It wrote the same database, with the
checksum of its stamp, so the chain stopped there: up to its first ECO
round, the slice's committed scripts give the databases that its final
database (runs 033 and 035) was built on. The slice's later stages were
not run again; of their scripts, only ``flow/slew_fix.tcl`` changed in
this run, in the top's branch, and the slice's slew repair reruns on that
change at its next build. The top's threshold-voltage stage, run three
more times after comment changes, wrote the same database each time.
