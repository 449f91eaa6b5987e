038 Top, routed on the new grid and hold repair, and its ECO round
==================================================================

The top ran through ``make`` from its floorplan on the routed slice's
views (run 035), with the tracker grid of run 036 and the hold repair on
the global routes of run 037, beside the slice's ECO stages. Detailed
routing ran on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (placement estimates)
     - setup -2.0 ps (TNS -5.2 ps), hold +0.5 ps
   * - Global route, after the hold repair
     - setup -49.4 ps (TNS -86.0 ps), hold -6.2 ps (TNS -10.8 ps), no overflow
   * - Detailed route
     - 0 violations in 1 h 34 min, peak 23.4 GB
   * - Extracted
     - setup -57.8 ps (TNS -489.6 ps), hold -7.9 ps (TNS -9.5 ps); 240 pins over the slew limit, 57 of them output-port buffers (worst ``output6364/Y`` 420.4 ps) and four hold buffers' inputs

Against run 034's routed top (hold -16.6 ps, TNS -215.9 ps), hold is
nearly closed before the ECO. Setup misses on the slices' event outputs
into ``u_event_queue.event_data`` (worst -57.8 ps) and two input-port
paths into ``u_distributor``.

ECO round
---------

The round (``flow/eco.tcl``, the top's 10 ps hold margin) buffered 26 far
clock pins, resized 47 cells and placed 61 buffers for slew, swapped four
cells' threshold voltage for setup (+0.8 ps on estimates) and placed 47
hold buffers for the 49 endpoints under the margin. 185 cells changed;
with their neighbours they were 2,477 of 51,899 cells, so 4,615 nets were
routed again and every other wire was kept, where run 034's round would
have routed every net again.

The router's first pass on the kept wires left 23,153 violations on every
layer from M1 to M7 (shorts, end-of-line keep-outs, spacing), its second
2,181.

Port skew on the routed top
---------------------------

A probe (``port_skew``, outside the repository) read the clock arrival at
the registers on the top's functional port paths on the extracted routed
database, leaving out the scan, test, APB and reset ports and the TAP and
APB registers. 670 registers are on such paths, the mean arrival is
402.9 ps, and 103 lie more than 50 ps from it. The earliest are the
distributor's update skid registers (361.8 ps), the latest its fill skid
and lookup held registers (475.4 ps), behind the skid clock gates. The
spread of 113.7 ps is wider than the 100 ps that the window of 5% of the
period either side of the mean allows, so delaying the early registers
alone cannot close it; the tree has to bring the gated port registers
earlier as well. This is not changed yet.

Its third pass stood at 18,981 violations at 80% of the design when the
run was stopped, 1 h 14 min after the router started, to end the session
between runs. No ECO database was written, so the top's later stages did
not run and the top had no sign-off in this run. Why the reroute of fewer
than a tenth of the nets starts with more violations than the whole
detailed routing did is the first question for the next run; the slice's
second ECO round, which rerouted 11,154 nets on kept wires, went the same
way (15,797 violations after its first pass) and finished clean in 52
minutes (run 021).
