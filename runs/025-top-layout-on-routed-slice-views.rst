025 Top, floorplan to routing on the routed slice's views
=========================================================

The top's floorplan, power grid, placement, scan stitching, clock tree and
global route were made again, this time on the views of the routed slice
of run 021 (``BLOCK_VIEWS=abstract``) instead of its clock-tree views. Only
the top's synthesis still reads the clock-tree views. The slice's abstract
LEF is the same file in both, so the floorplan did not move: die
273.456 x 344.250 um, spine 46.05 um, channel 9.84 um, the slices leaving
748 of 2,531 M6 tracks free (30%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (TNS)
     - Hold WNS (TNS)
     - Other
   * - Placement, placement estimates
     - -0.6 ps (-0.6 ps)
     - +13.7 ps
     - 77,249 um2, 88%
   * - Clock tree, placement estimates
     - +3.3 ps (0)
     - +0.4 ps
     - hold repaired with a 5 ps margin
   * - Global route, its estimates
     - +0.1 ps (0)
     - -46.5 ps (-40,321.1 ps), 2,109 endpoints
     - no overflow, 540,736 um of wire

Utilization
-----------

The 88% that the flow reports counts the four slices and four trackers as
design area. Without them the top's own cells take 5,687 um2, about 42% of
the spine's rows outside the trackers' keepouts (figures of the placement
and floorplan reports). The spine is not full; the 118 um moves of run 024
came from thousands of hold buffers put beside a few hundred registers.

Why hold misses on the global route
-----------------------------------

The worst path, ``u_slice0/rsp_ecc_corrected`` to
``u_response_return.g_slice[0].entry[414]_reg/D`` at the fast corner::

                                   placement   global route
  slice clock pin (two buffers)     60.7 ps      65.0 ps
  slice clock to output (Liberty)  221.3 ps     222.8 ps
  data arrival                     305.9 ps     302.9 ps
  register clock pin               297.5 ps     345.6 ps
  slack                             +5.4 ps     -46.1 ps

The top's register tree is about 280 ps deep at the fast corner, a trunk
and four delay buffers that balance it against the slice's own tree, and
each of its nets was estimated with the M5 wire that the tree is built on.
The global route puts the top's clock nets from M2 up, and the register
tree came out 48 ps later; the two buffers to each slice's clock pin hardly
moved. Every slice-to-top path that is a wire into a register lost that
much hold. The input skid registers of the distributor
(``fill_skid``, ``update_skid``, ``fill_held``) and the counters' snapshot
registers lost it on their input-port paths as well.

A hold repair before detailed routing, tried and not used
---------------------------------------------------------

A stage was tried that repairs hold on the global route's estimates,
written to a parasitics file in one session and read in a second (a
session that has estimated parasitics refuses to repair on read ones,
``EST-0104``), with new nets timed from placement, then routes the design
globally again. It ran on a copy of this run's global route:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Hold misses found by the repair
     - 2,835 endpoints
   * - Hold buffers
     - 2,647; estimate after the repair: hold +5.0 ps, setup +2.3 ps
   * - Legalization
     - largest move 65.7 um, 78,366 um2
   * - After the new global route
     - setup -70.1 ps (TNS -2,765.8 ps), hold -31.9 ps (TNS -1,361.4 ps),
       slew misses at hold buffers' inputs up to 382 ps

The setup misses are the event queue's slice return paths
(``g_slice[0].read_pointer[1]_reg/D``, ``count`` and ``event_data``) and
``u_distributor.accept_reg``, the same endpoints that run 024's ECO made
worse. The resizer buffers the slice's outputs where they leave the slice,
ahead of the fork between the short paths into the entries and the long
paths into the counters and pointers, so a hold fix there costs setup on
the long branch. The stage was not put in the flow. What the top needs is
its register tree balanced on the wire that it is routed on, or its hold
buffers at the short paths' load pins, as the hold-fix stage places them.

Detailed routing
----------------

Detailed routing started from this run's global route (without the tried
repair) on ten threads and ended clean in 1 h 42 min, peak 23.1 GB. Its
violations by iteration: 14,461, 2,254, 1,546, 84, 5, 4, 3, 3, 0. On the
extracted wires it read setup +10.3 ps and hold -43.6 ps (TNS -8,097.4 ps).
Run 029 takes it to a final database, GDS and sign-off.
