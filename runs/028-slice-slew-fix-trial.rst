028 Slice, slew repair after the hold fix (trial)
=================================================

Run 026's reroute left 34 slew misses. The new stage ``5_5_slew``
(``flow/slew_fix.tcl``) repairs slew and capacitance on the hold fix's
extracted wires with a 10% margin, every unchanged cell locked, and routes
again only the nets of the changed cells. It ran on four threads in a copy
of the flow outside the build folder, from run 026's database, beside the
top's detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Misses on the extracted wires
     - 34 slew pins; the resizer found 9 nets over
   * - Repair
     - 6 buffers in 9 nets, 6 cells changed, 12 nets rerouted
   * - Detailed routing, violations by iteration
     - 100, 58, 58, 4, 4, 0; 58 min on four threads (each pass visits the
       whole slice), peak 16.5 GB, no ``DRT-1231``
   * - Extracted, flow's mode
     - setup +18.6 ps, hold +4.9 ps, TNS 0 for both
   * - Slew misses after
     - 8, all ``u_inflight.entry_fine`` data inputs at 338.1 ps against
       320 ps, down from 34 at up to 382.6 ps

The stage is in the flow between the hold fix and the final database. The
result was not put in the build folder, since the top's sign-off run
(run 029) was reading the slice's files at the time, so the slice's
sign-off figures stay those of run 027. The eight pins that are left share
one net whose new route detoured again; a second pass, or a larger margin
on the nets that the reroute makes longer, is the next step.
