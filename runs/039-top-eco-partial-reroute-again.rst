039 Top ECO round on kept wires, run again
==========================================

The top's ECO round of run 038 ran again from run 038's routed database,
with the same scripts and eight router threads, to let its partial reroute
finish and to read where its violations lie.

The repair came out as in run 038, to the cell: 26 far clock pins
buffered, 61 slew buffers, 4 threshold-voltage swaps (setup from -57.8 ps
to +0.8 ps on the estimates), 47 hold buffers for the 49 endpoints under
the 10 ps margin; 185 cells changed, 2,477 of 51,899 cells near them,
4,615 nets routed again on kept wires.

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations at its end
     - Time
   * - 1
     - 23,153
     - 35 min
   * - 2
     - 2,181
     - 17 min

Both figures equal run 038's, whose third pass stood at 18,981 at 80% of
the design after 1 h 14 min in all. The run was stopped at the start of
the third pass, 52 minutes in, since the whole top had routed from its
global routes in 1 h 34 min with 3 passes of 1,618 violations or fewer
after the second (run 038: 15,253, 2,379, 1,618, 73, 8, 8, 0). A partial
reroute on the top costs more than a whole one, and the slice's second
round (52 minutes against 23 for its whole detailed routing, run 021)
points the same way.

Decision: the top's ECO round routes every signal net again on new global
routes, keeping the clock nets' wires, as the slice's first round does
(``ECO_REROUTE=whole`` at the top). The slice keeps its partial second
round, which is signed off.
