Peterhead-L2P integration notes
===============================

``l2p_top`` is a hard block. It holds four hardened slices (``l2p_slice``)
in two columns, one either side of a spine that carries the top's own logic
and its four span trackers. The data ports enter on the west edge and cross
the west slices on M6. The APB, TAP, scan, clock and reset pins are on the
south edge. The block takes its supply from bumps that land on its own M9
straps, and it leaves no routing layer free above it. The ports, the
registers and the TAP are specified in "Peterhead-L2P interface", which these
notes refer to by section.

Each figure below names the run or the report that it comes from. The
outline was revised after the first full pass, which ended with run 042:
the slice is sized again, and a strip of port buffers is added along the
west edge. Figures of the revised layouts come from runs 046 (slice) and
047 (top), and a figure that still comes from the first pass says so.

Instantiation
-------------

Instantiate ``l2p_top`` from the hand-off netlist with its LEF and one
Liberty file a corner. The netlist instantiates ``l2p_slice`` four times as
a black box, so read the slice's netlist with it for gate-level simulation
or flat timing. The top's GDS already contains the slice's layout. The
macros ``fakeram_256x128`` and ``fakeregfile_128x64`` are the kit's
abstracts and have no layout, so their areas are empty in both GDS files.

The pin sides below hold for the block placed R0. In mission mode, hold
``scan_en`` low and keep the TAP in Test-Logic-Reset, with ``trst_n`` low
or with TMS high while ``tck`` runs, so that SCAN_MODE stays clear.

Outline
-------

The die is derived from the slice. The top's floorplan reads the slice's
abstract and sets the die to:

* width: the west port strip (8 um), two slices, the spine and a 5 um east
  margin, rounded up to eight placement sites (0.432 um). The spine takes
  the rounding. It is 46 um wide, or wider where the top's own cells at
  55% of its rows need more.
* height: a south margin of 5 um rounded up to the 0.192 um grid on which
  the slices sit, two slices with the channel between them, and a 5 um
  north margin, rounded up to a whole row (0.27 um). The channel is the
  largest value under 10 um that keeps the north slices on the 0.192 um
  grid.

The floorplan stops if the channel, the strip or any margin is wider than
10 um. It writes the sizes to its report,
``build/l2p_top/reports/2_1_floorplan.txt``, from which the revised figures
below are taken.

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - Revised outline
   * - Slice
     - 108.702 x 162.000 um (run 015)
     - 111.996 x 167.130 um, 18,718 um2 (run 043, slice floorplan report)
   * - Top die
     - 273.456 x 344.250 um (run 025)
     - 283.392 x 354.510 um, 100,465 um2 (run 045, top floorplan report)
   * - Spine
     - 46.05 um (run 025)
     - 46.4 um (run 045)
   * - North-south channel
     - 9.84 um (run 025)
     - 9.894 um (run 045)
   * - West port strip
     - none, 5 um margin
     - 8 um

The sign-off limits hold the slice die between 18,000 and 19,400 um2 and
the top die at most 105,000 um2.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M6
     - 492 data pins of the lookup request and response, update, fill and
       the two event interfaces
   * - South
     - M5
     - 99 pins, centred on the spine six M5 tracks apart, from west to
       east: the APB ports and ``presetn``, then ``pclk``, ``clk`` and
       ``rst_n``, then ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``,
       then ``tck``, ``trst_n``, ``tms``, ``tdi`` and ``tdo``
   * - North, east
     -
     - none

Every pin is 0.5 um long and sits on the die edge. The west pins lie on top
M6 tracks that clear every M6 obstruction and pin of the slice beside them,
so that each bus crosses its slice straight on M6. The floorplan takes these
tracks from the slice's abstract. It keeps only runs of free tracks at least
5 um tall, which are the three bands that each slice leaves open on M6, and
gives each pin every second free track, starting at the north-south channel
and working outward. The interfaces with the tightest budgets are nearest
the channel.

.. list-table:: West pin order, from the channel outward
   :header-rows: 1

   * - Over
     - Buses
     - Pins
     - Free M6 tracks, first pass (run 025)
     - Free M6 tracks, revised (run 045)
   * - ``u_slice1`` (north west)
     - ``demo_*``, ``promo_*``, ``fill_*``
     - 262
     - 748 of 2,531
     - 746 of 2,611
   * - ``u_slice0`` (south west)
     - ``lookup_rsp_*``, ``lookup_req_*``, ``update_*``
     - 230
     - 748 of 2,531
     - 746 of 2,611

Within each bus the data bits come first from bit 0, then the ready, then
the valid (``demo_data[0]`` nearest the channel, ``demo_valid`` after
``demo_data[63]``). On the first pass the pins of a band were 0.128 um
apart, two M6 tracks (run 042's LEF). The revised slice's bands lie from
17.549 to 38.161 um, 73.259 to 93.871 um and 128.969 to 149.581 um above
its south edge (run 043, slice power grid log), and the west slices stand
at 5.184 um and 182.208 um (run 045, top floorplan log).

Port budgets
------------

The block assumes the following of its neighbours (``flow/sdc/l2p_top.sdc``).
The delays count from the mean arrival of the clock at the block's own
registers, not from the clock pin, so a neighbour whose registers are
clocked at that time has the rest of the period for its logic and wire.
Each budget applies to the ready of the interface as well.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - Lookup request and response
     - ``clk``
     - 450 ps, 0
     - 450 ps, 0
   * - Update
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - Fill
     - ``clk``
     - 550 ps, 0
     - 550 ps, 0
   * - Promotion and demotion events
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
   * - APB
     - ``pclk``
     - 4,000 ps, 0
     - 4,000 ps, 0
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - ``tck``
     - 8,000 ps, 0
     - 8,000 ps, 0
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - ``clk``
     - 40% of the period, 0
     - 40% of the period, 0, from the falling edge

In the shift mode every ``clk`` port has 40% of the 10 ns period. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. A
neighbour that drives more weakly, or loads an output more, must take the
difference from its own side of the budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, capture, mbist
     - shift
   * - ``clk``
     - 1.0 ns
     - 10 ns, in phase with ``pclk``
   * - ``pclk``
     - 10 ns
     - 10 ns
   * - ``tck``
     - 20 ns
     - 20 ns

The three clocks are asynchronous to each other in the functional and MBIST
modes. Every crossing is inside the block, behind a synchronizer or a held
value with a synchronized qualifier, so every port is timed against its own
clock only. In shift, ``clk`` and ``pclk`` are one tester clock. Timing uses
30 ps of uncertainty for setup and 8 ps for hold on every clock, with 5%
on-chip variation on cells and nets. At run 047's sign-off every register
on a port path of ``clk`` lay within the port-skew window (the figure reads
59.3 ps), and the clock slew was 47.4 ps at TT against 60 ps.

Resets
------

Each reset is active low, asserted asynchronously and released through a
synchronizer of its own domain inside the block. The effect of each reset
alone is given in "Peterhead-L2P interface", section Reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted alone
     - At the pin
   * - ``rst_n``
     - Clears the engine and starts the macro sweep. The request readies
       stay low until the sweep ends, within 300 cycles of the release
       (268 in run 042's gate-level MBIST runs).
     - Paths from the pin are bounded to 1 ns, with no hold check. The
       request readies and the response and event valids fall within 1 ns
       of the assertion at the pin.
   * - ``presetn``
     - Returns the APB registers to their reset values. ``apb_pready`` is
       low while it is asserted.
     - As ``rst_n``, against ``pclk``. ``apb_pready`` falls within 1 ns.
   * - ``trst_n``
     - Resets the TAP to IDCODE and clears SCAN_MODE. A running MBIST
       finishes and keeps its results.
     - Paths bounded to 1 ns. Hold TMS high while it is released.

With SCAN_MODE set the reset synchronizers are bypassed, and the tester
drives ``rst_n`` and ``presetn`` like scan inputs, timed against the clock
in shift and held through the capture cycles.

Power
-----

The bumps lie on a 50 um grid centred on the die, as many as fit with whole
16 um pads, VDD and VSS in a checkerboard. Counting columns from the west
and rows from the south, a bump is VDD where the sum of its column and row
indices is even. Each pad sits on the M9 straps of its net. Both the first
pass's die and the revised one take 6 columns and 7 rows, 21 VDD and 21 VSS
bumps (runs 042 and 045). The grid stage logs the count and writes the
bump centres to ``bumps_VDD.csv`` and ``bumps_VSS.csv`` in the top's build
folder.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of one net
     - Where
   * - M1, M2
     - 0.018 um
     - rails
     - rows of the spine and the strip
   * - M5
     - 0.12 um
     - 5.4 um, and 2.7 um over the trackers
     - spine, channel and strip
   * - M6
     - 0.288 um
     - 5.4 um
     - spine, channel, and the strip between its pin runs
   * - M7
     - 0.544 um
     - 5.4 um
     - whole die, landing on the slices' M6 straps
   * - M8
     - 1.6 um
     - 6.25 um
     - whole die
   * - M9
     - 1.6 um
     - 6.25 um
     - whole die

The M8 and M9 pitch is an eighth of the bump pitch, with VDD and VSS half a
pitch apart, aligned so that every bump has three straps of its own net
under it in each direction. Inside each slice the supply runs on M1 and M2
rails, M5 straps every 2.7 um and M6 straps every 10.8 um. The block uses
every layer from M1 to M9 for its supply.

The block's static drop is held to 3% of the 0.7 V supply at TT on each
rail, 2.5% for the top and 0.5% for a slice, with every bump taken as an
ideal source, so the package and the chip's supply to the bumps come on
top of it. The project's own check, which loads both levels at 1.25 times
the worse of full-rate traffic and all-macro MBIST, read 2.000% on VDD and
2.129% on VSS at the top and 0.471% and 0.419% in the slice, 2.471% and
2.547% summed (run 047). Sign-off's own drop analysis read 1.85% (12.95 mV)
at the top, with its 189 bump points as ideal sources, and its power on the
workload was 198.3 mW at TT (run 047).

Keep-outs and routing layers
----------------------------

The block's LEF obstructs every layer from M1 to M9 over the whole die
(run 042's hand-off LEF). Its signals route from M1 to M7, and M8 and M9
carry only its supply, so no layer is free for chip-level wires over the
block. Route them around it, and reach the pins from outside the die edge.
The block's own cells stay inside its core, which lies ten placement sites
(0.54 um) inside the west edge and about 5 um inside the other edges.

Scan
----

The top has four chains, and each slice has four. Chain ``k`` enters at
``scan_in[k]``, runs through the top's segment ``k`` and then through chain
``k`` of slices 0 to 3 in turn, and leaves at ``scan_out[k]``. The slices
go round the spine from the south west, so every hop is between neighbours
and each chain ends beside the south pins. The TAP, the ``tck`` domain and
the reset synchronizers are not on the chains.

.. list-table:: Chains, from run 047's chain order
   :header-rows: 1

   * - Part
     - Flip-flops a chain
     - Lockup latches a chain
   * - Top segment
     - 2,026 to 2,027
     - one at its end, and in chain 0 one more where it passes into the
       ``pclk`` flip-flops
   * - Slice chain
     - 1,511 to 1,512
     - one at its end
   * - Whole chain
     - 8,070 to 8,075, within 0.06% (run 047, own chain check)
     -

Shift runs ``clk`` and ``pclk`` at 10 ns in phase. ``scan_en`` and
``scan_in`` may arrive 4 ns after a rising edge of ``clk``, and
``scan_out`` changes on the falling edge, through the chain's last lockup
latch, and is valid 4 ns before the next falling edge. ``scan_en`` is timed
only at the shift rate, and the capture mode holds it low. Change it only
with ``clk`` at 10 ns, and leave at least one 10 ns period between its fall
and the first capture pulse at 1.0 GHz.

Set SCAN_MODE through the TAP before you shift: load instruction 0010 and
shift a 1 into its one-bit data register. Update-DR drives ``test_mode`` to
the top and the slices, and it holds until the TAP is reset or the register
is written again. The gate-level shift test of run 042 writes the register
twice and checks the second capture for the 1. The hand-off chain order
lists every chain element in shift order with its cell from the final
layout.

MBIST
-----

MBIST runs March C- on all 16 macros at once at 1.0 GHz and holds the
results in registers outside the arrays, read through the TAP. Run it with
``clk`` at 1.0 GHz and the engine idle:

1. Release ``rst_n`` and wait for ``lookup_req_ready`` to rise (268 cycles
   in run 042's gate-level runs).
2. Reset the TAP. Pulse ``trst_n`` with TMS high, clock five cycles with TMS
   high and one with TMS low into Run-Test/Idle. A 32-bit data scan then
   reads IDCODE 0x14C3214B.
3. Load instruction 0011 (MBIST_RUN) and shift a 1 into its one-bit data
   register. Update-DR starts every engine.
4. Wait at least 3,500 ``clk`` cycles.
5. Load instruction 0100 (MBIST_STATUS) and shift out its 262 bits, least
   significant first. If bit 0 (``done``) is 0, wait and read it again.
6. Assert and release ``rst_n`` before you send traffic, because MBIST
   overwrites every macro and the request readies stay low until then.

The fields of MBIST_STATUS (``done``, ``fail``, the fail flag, first failing
address and first failing bit of each macro, and the cycle count) are laid
out in "Peterhead-L2P interface", section MBIST_STATUS. The run must end
within 3,500 cycles. In run 042's gate-level runs on the final netlists
(``make gatesim``), a clean run read ``done`` 1, ``fail`` 0 and 2,567
cycles from start to done, and a stuck bit in every ``fakeram_256x128``,
then in every ``fakeregfile_128x64``, was reported at its row and bit, in
2,567 cycles as well.

Hand-off files
--------------

``make handoff`` writes a folder for each level, ``build/handoff/l2p_slice``
and ``build/handoff/l2p_top``, from the level's final database and views.
It first builds whatever of these is missing or out of date, the top's
views (``make top-abstract``) included.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's contains the slice's.
   * - ``LEVEL.lef``
     - Abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at SS, TT and FF on the final extraction
   * - ``LEVEL.v``
     - Final scan-inserted netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``
     - Constraints of each mode resolved against the final layout, with the
       port budgets as plain numbers
   * - ``LEVEL_scan_chains.txt``
     - Chain order, each element with its cell from the final layout
   * - ``LEVEL.odb``
     - Final OpenROAD database, from which every other view of the level
       is written
   * - ``l2p_top_tap_codes.txt``
     - TAP instructions, their codes and data register lengths, and the
       IDCODE (top only)
   * - ``gatesim_results.txt``
     - Results of the final-netlist simulations (``make handoff-results``,
       part of ``make signoff``): the scan shift through every chain of
       each level with its shift cycles, the four-state reset of each
       level, and MBIST clean, with a stuck bit in each SRAM and with one in
       each tracker, each with its cycle count. It lies beside the two
       level folders.

The simulation logs themselves stay in ``build/gatesim``. The bump centres
are not in the hand-off folder (see Power).

Accuracy of the views
---------------------

``make static-views`` checks each level's hand-off views against each
other. On the hand-off folders of runs 046 and 047, streamed out again with
metal drawn under every pin shape (run 048), the outline, the pin shapes,
labels and metal, the netlist against the database (103,643 and 39,819
instances on the slice) and the ports agree at both levels. Two
differences remain in the Liberty views, and you should allow for them:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
     - What to do
   * - Liberty, setup and hold checks at the inputs
     - Up to 21.8 ps (setup) and 28.9 ps (hold) better than the slice's own
       timing at SS, 13.5 and 15.1 ps at FF (``mbist_start`` worst). The
       model leaves out the 5% derates on the slice's clock tree and paths.
     - Keep that margin on paths into a slice, or time the top flat over
       the slice's netlist and parasitics, as ``make static-timing`` does.
   * - Liberty, early arrival at the outputs
     - Up to 120.2 ps later than the layout at SS, 65.3 ps at FF
       (``rsp_req_credit`` worst). The model gives one arc an output, with
       the late arrival, so hold at the receiving register reads too good.
     - Check hold on paths out of a slice flat, not on the model.

Estimates
---------

The two macro types have only a typical timing view, which the SS and FF
corners use with a 10% derate. Every setup and hold result on a path that
starts or ends at a macro is therefore an estimate, at both levels and in
every mode: the slice's macro reads and writes, the trackers' paths at the
top, and the MBIST paths at 1.0 GHz. The hand-off timing models do not
rest on them, because every port of both levels is registered at the
boundary. The top's timing of every path into or out of a slice rests on
the slice's abstract. The static drop figures rest on power budgets (6 mW
a ``fakeram_256x128`` and 3 mW a ``fakeregfile_128x64`` under MBIST, taken
1.25 times) rather than on a workload, and are estimates as well.

Open items
----------

The design is not yet signed off. The slice is signed off from an empty
build folder (run 049). The top's complete layout (run 047) is on the RTL
before commit ``7143413`` and on an earlier slice, and its layout on the
current RTL stopped in its first ECO round in run 049. The README gives
the status of both levels from the latest sign-off runs, and
``signoff/pending`` lists every item that stays open with its figure and
run.
