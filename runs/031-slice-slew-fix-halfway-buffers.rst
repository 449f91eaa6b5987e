031 Slice, slew repair with a buffer halfway on detoured nets
=============================================================

Run 028's slew repair worked on placement estimates, which see a straight
wire, so it passed the nets whose new routes had detoured. The eight pins
that it left share net ``net1564``, a BUFx5 at (46, 37) driving eight
``u_inflight.entry_fine`` flops at (46, 151) to (46, 154)::

  place1564/Y (BUFx5_ASAP7_75t_L)      8 loads, 35.8 fF, slew  80.8 ps
  u_inflight.entry_fine[1180]_reg/D                       slew 338.1 ps

``flow/slew_fix.tcl`` now first reads the slew misses on the extracted
wires, and puts a BUFx4 halfway between each such net's driver and the
centre of its late loads (``insert_buffer -location``), then runs the
repair on placement estimates as before. It ran in the build folder from run
026's hold fix, on ten threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Misses on the extracted wires
     - 34 slew pins on 6 nets, the loads 91.5 to 116.3 um from their drivers
   * - Repair
     - 6 buffers halfway, 7 cells changed, 14 nets rerouted
   * - Detailed routing
     - 0 violations, 27 min on ten threads
   * - Extracted, flow's mode
     - setup +18.6 ps, hold +5.1 ps, TNS 0 for both; 0 slew and
       capacitance misses

The slice's final database and its views were written again from this
stage. The abstract LEF is unchanged; the three Liberty files differ in
their figures (area 9,433.1 um2 for 9,432.2, and a few ps on some arcs), so
the top is laid out again from its floorplan on these views.
