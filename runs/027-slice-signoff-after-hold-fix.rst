027 Slice, sign-off run after the hold fix
==========================================

The final database, GDS and views made from run 026's hold fix were judged
by ``signoff run signoff/l2p_slice.toml -j 4 --record`` in every mode, beside
the top's detailed routing. It took 32 minutes and ended::

  SIGNOFF FAIL l2p_slice (not signed off): 25 passed; failed: slack, electrical

Slack failed on one item only, the pending row of run 022, which had nothing
left to cover::

  fail pending/*: nothing fails under the pending row l2p_slice:slack: remove the row

Every timing item of all four modes at SS, TT and FF passed. The row was
taken out of ``signoff/pending``.

Electrical failed on slew, in every mode, with the same pins::

  fail slew/func/SS: 34 pins over; worst u_inflight.entry_fine[471]_reg/D
    0.3826 ns (at most 0.32), u_inflight.entry_fine[1495]_reg/D 0.3826 ns

These are the 34 misses that run 026's reroute made (16 at FF, 24 at TT).
They stand in ``signoff/pending`` as ``l2p_slice:electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 027
   * - Setup slack, worst mode and corner
     - +24.2 ps
     - +21.8 ps
   * - Hold slack, worst mode and corner
     - -3.65 ps (4 endpoints)
     - +5.16 ps
   * - Slew misses at SS
     - none
     - 34
   * - Cell area
     - 5,246 um2
     - 5,301 um2
   * - Power, func at the kit's typical corner
     - 37.6 mW
     - 37.6 mW
   * - Wire length
     - 265,076 um
     - 269,125 um

DRC (3 of 3), LVS (7 of 7), equivalence (6 of 6), mutants, coverage,
routing, ir, crossings, constraints and the bench all passed. The project's
own drop check was not run again on this database in this run.
