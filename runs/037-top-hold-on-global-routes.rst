037 Top, hold repaired on the global routes
===========================================

Run 034's first ECO round on the routed top found 4,836 endpoints under its
15 ps hold margin, and its legalization placed 4,669 unlocked cells, so
that 35,662 of 51,298 cells were near a change and every net was to be
routed again. A probe on the top's global-route database
(``eco_classify``, outside the repository, in a copy of the flow) ran the
ECO round's repair and sorted every cell that it left unlocked: 5,065 new
``BUFx2`` hold buffers, 43 other new buffers, 42 cells swapped to another
threshold voltage, 11 resized; no existing cell moved. Legalization
itself keeps every locked cell in place: a second probe locked every cell
of the slice's clock-tree database, dropped 40 buffers on top of flops and
legalized, and no locked cell moved. The cells that legalization placed
were therefore the hold buffers, which the ECO round places because hold
was left on the global routes.

Hold at the top is lost between placement estimates and global routes:
the clock-tree stage and the start of the global-route stage repair hold
with a 5 ps margin on placement estimates, and the global routes then read
-15.0 ps, worst on scan inputs and register data inputs inside the top's
own logic. Why the estimates differ this much was not looked into.

``flow/global_route.tcl`` now repairs hold on the global routes where the
level sets ``GRT_HOLD_MARGIN`` (15 ps at the top; the slice does not set
it). The existing nets keep their global-route parasitics, the new
buffers' nets are estimated from placement, and the incremental global
route, started before the repair, routes them afterwards. The first
version started the incremental route after the repair and crashed in
``GlobalRouter::addDirtyNet`` when legalization moved a new buffer.

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - On the slice's clock-tree views, copy of the flow
     - In the build, on the routed slice's views
   * - Endpoints under the 15 ps margin
     - 5,279
     - 5,290
   * - Hold buffers, area
     - 5,010, +0.5%
     - +0.4% (the repair's count reads 72)
   * - Hold WNS (TNS) after routing them
     - +4.3 ps (0.0 ps)
     - -6.2 ps (-10.8 ps)
   * - Setup WNS (TNS)
     - +5.0 ps (0.0 ps)
     - -49.4 ps (-86.0 ps), 3 endpoints
   * - Overflow
     - 0
     - 0

On the routed slice's views, three input-port paths miss setup
(``u_distributor.update_tag[5]`` -49.4 ps, ``fill_held[118]`` -35.3 ps,
``u_event_queue.event_data[47]`` -1.3 ps), and 21 pins miss slew, three
of them at new hold buffers' inputs (worst 380.8 ps) and the rest at
output-port buffers. These are left to the ECO round.
