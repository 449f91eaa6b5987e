014 Slice, power grid density
=============================

The slice's own static drop check read 1.43% at placement and 2.30% after
the tree in run 010, against its 0.5% share. Three grids were placed side by
side from the same netlist, each through ``make slice-place``, and checked
with ``make static-ir`` on the placed database (1.25 times the larger of
full-rate traffic and MBIST at each instance, fed from the slice's M6 supply
pins).

The worst pins were not at the SRAMs but on the M1 rails beside the clock
gates, whose outputs drive whole gated nets before the tree::

  worst pin of VDD: u_read.u_s3_gate.u_icg/VDD at 94.1760 98.0100 on M1

The M1 and M2 rails are 18 nm wide, so the drop grows with the rail length
between two M5 straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at placement
   * - M5 every 5.4 um, M6 every 10.8 um (run 010)
     - 1.43%
   * - M5 every 2.7 um, M6 every 10.8 um
     - 0.82% (5.73 mV of 0.7 V)
   * - M5 every 2.7 um, M6 every 5.4 um
     - 0.73%
   * - M5 every 2.7 um, M6 every 5.4 um, macro straps every 1.35 um
     - 0.82%

Denser M6 straps gained little and broke the top's floorplan, whose west
buses need runs of free M6 tracks over the slice: with straps every 5.4 um
only 26% of the slice's M6 tracks stayed free, against the reserved third.
The slice keeps M6 every 10.8 um and takes M5 every 2.7 um.

After the tree (run 015) the same check reads 0.91% for VDD and 0.85% for
VSS at the new grid, worst beside the buffers of the in-flight buffer's gated
clocks, where several BUFx16f cells stand in adjacent rows::

  worst pin of VDD: clkbuf_1_1__f_u_inflight.g_entry\[1\].fill_clk/VDD at 67.1760 122.3100 on M1
  FAIL ir_drop_VDD: 6.39 mV, 0.913% of 0.7 V (limit 0.5%, 3.50 mV) The slice's share of 0.5% is still not
met by the own check, which loads every net at 0.2 toggles a cycle. The
sign-off ``ir`` check, on the simulated workload, is reported in the slice's
sign-off record.
