022 Slice, first sign-off run on the final layout
=================================================

The final database, GDS and views of run 021 were judged by ``signoff run
signoff/l2p_slice.toml -j 12 --record`` in every mode. It took 12 minutes and
ended::

  SIGNOFF OPEN l2p_slice (not signed off): 26 passed; open: slack

Every check passed except slack, whose four misses stand in
``signoff/pending``. They are the four scan inputs that run 021 left short,
at the same figure as the flow's, in every mode::

  fail hold/shift/FF: -0.00365 ns (at least 0), u_read.raw[374]_reg/QN to
    u_inflight.entry_fine[1794]_reg/SI; 4 of 12532 endpoints miss, by
    0.008306 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +24.2 ps
   * - Hold slack
     - -3.65 ps (4 endpoints)
   * - Cell area
     - 5,246 um2
   * - Power, func at the kit's typical corner
     - 37.6 mW
   * - Wire length
     - 265,080 um

A probe on the first ECO result, before the slew repair and the clock fix,
had failed three more checks, each now mended:

- ``electrical``: 125 pins over Liberty's 320 ps slew. The ECO now repairs
  slew.
- ``clocks``: one flop's clock pin at 122 ps against 60 ps at typical. The
  ECO now buffers clock pins far from their driver.
- ``crossings``: in capture, ``rst_n`` bypasses the reset synchronizer and
  was taken for an unsynchronized reset. Shift and capture now have an
  entry of their own.

The project's own drop check on the same database, ``make static-ir``, read
0.89% on VDD and 0.84% on VSS against the 0.5% share::

  FAIL ir_drop_VDD: 6.25 mV, 0.893% of 0.7 V (limit 0.5%, 3.50 mV)
  FAIL ir_drop_VSS: 5.85 mV, 0.836% of 0.7 V (limit 0.5%, 3.50 mV)

Sign-off's own ``ir`` check, fed at the slice's M6 pins, passed, so the
pending row for the drop now has a key of the project's own. The top half
of ``make static-ir`` stopped because the top has no final database.
