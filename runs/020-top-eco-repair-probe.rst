020 Top, ECO repair on the routed top
=====================================

The routed top of run 018 was taken through the repair half of the ECO
stage in a scratch session on four threads, on the slice's clock-tree
views, to learn what its first round would change before the routed
slice's views exist. Nothing was routed and the database was not kept.

The first probe stopped in the hold repair::

  [INFO RSZ-0046] Found 5807 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4635 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The misses are mostly the event queue's entry registers, which take each
slice's returns, and read -35.0 ps at worst (TNS -12,868 ps) on the
extracted wires. A tenth of the top's cells was not enough, so the stage
now lets the top add up to 30% and keeps the slice at 10%.

The second probe, with that limit:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Register clock pins more than 60 um from their driver
     - 22 given a buffer: 20 on the TAP's data-register clock, 2 on the
       register tree
   * - ``repair_design``
     - 31 buffers in 84 nets, 48 cells resized
   * - Setup repair
     - 8 endpoints
   * - Hold repair, 15 ps margin
     - 4,860 buffers
   * - After repair, placement estimates on changed nets
     - setup +0.8 ps, hold +15.0 ps
   * - Reroute
     - 6,248 changed cells, 39,138 of 52,480 cells with their neighbours,
       so every signal net (49,031) is routed again

The first round on the routed slice's views will therefore reroute the whole
top, which took 2 hours 10 minutes in run 018 with the slice's ECO beside it.
