023 Slice, targeted hold fix after the ECO rounds
=================================================

Run 021 left four scan inputs of the in-flight buffer short of hold, and a
third ECO round would have moved 754 cells and rerouted 15,508 nets. The
new stage ``5_4_hold`` (``flow/hold_fix.tcl``) starts from the second
round's database and extraction, puts ``BUFx2_ASAP7_75t_R`` delay buffers at
each load pin whose hold slack is under 8 ps at either corner (up to three
a pin), legalizes them with every other cell locked, and routes again only
the nets around them. The margin is 8 ps because flat timing of a top reads
hold inside a block 4 to 6 ps worse than the block alone. It ran on four
threads beside the top's ECO.

One pass was enough: 133 load pins were under the margin, 128 of them scan
inputs (108 ``entry_fine``, 15 ``entry_coarse``, 3 ``entry_flips`` of the
in-flight buffer, one ``u_event_queue.stage_second``, one
``u_read.s3_way_live``), four ``u_read.s3_aux`` data inputs and one macro
data input. With placement estimates on the new nets, hold went from
-3.6 ps to +8.1 ps and setup stayed at +19.6 ps.

First attempt: the buffers' nets alone
--------------------------------------

The first version took the wires off only the 266 nets on the buffers'
pins. Its first router pass stopped in the third iteration on a pin
without access point::

  [ERROR DRT-1231] Pin u_inflight.entry_fine\[468\]_reg/SI does not have access point

The second pass, with that net's wires off too, stalled at 113 violations
from the second iteration to the 64th (47 minutes)::

  Viol/Layer          M1     M2     M3     V3
  CutSpcTbl            0      0      0      1
  Metal Spacing       34     66      1      0
  Short                0      8      0      0
  eolKeepOut           0      3      0      0

The stage still wrote its database as if routing had ended clean. Its
router call went through ``tee`` with the report's path in braces, so the
router wrote its report, 113 violations, to a file named ``$drc_report`` in
the working folder, and the stage, finding no report at the path it
expected, took that for a clean result. Its extracted timing read setup
+19.8 ps and hold +5.0 ps. That database was not used further. Three
changes came from it:

- The router's command is now built as a list, so its report lands where
  the stage looks.
- The stage takes the router's own count of violations in its last
  iteration from its output (``last_violation_count`` in
  ``flow/reroute.tcl``), fails where there is none, fails on any violation
  left, and fails where the report is missing. On the stalled attempt's
  output the count reads 113; on text without a count the stage stops with
  "no violation count in the detailed router's output".
- The stage also takes the wires off every net of the cells near a new
  buffer.

Second attempt: neighbours within 0.6 um
----------------------------------------

Within 0.6 um of the buffers, as the ECO rounds reach, 1,961 cells and
3,607 nets were rerouted. On four threads the first router pass left 8,863
violations and the second 753; the third stopped on a flop 2.0 um from the
nearest buffer::

  [ERROR DRT-1231] Pin u_inflight.entry_fine\[341\]_reg/D does not have access point

The retry, with that net's wires off too, started again from the first
pass, and stopped in the same place on ``entry_fine[468]_reg/SI``, 1.6 um
from a buffer, the pin that had stopped the first attempt. A run on ten
threads stopped on ``entry_fine[341]_reg/D`` in the same pass. Both were
stopped. Each retry costs the whole router run again, about 25 minutes on
ten threads here, while a kept net two microns away is enough to stop it.

Third attempt: neighbours within 3 um
-------------------------------------

The reach is now 3 um: 14,332 cells and 15,960 nets, on ten threads. The
first pass took 20 minutes and left 12,932 violations, the second 1,061,
and the third stopped again::

  [ERROR DRT-1231] Pin u_read.s3_way_data\[48\]_reg/SE does not have access point

The retry was stopped at the end of the session. Every stop so far came in
the router's third pass. Twice it was a flop pin whose net had kept its
wires, and the retry with that net taken off passed that pin. The wider
reach did not prevent it.

What the next run tries
-----------------------

- Take every signal wire off, as the ECO's first round does. The slice
  then routed clean in 62 minutes (run 021), which costs less than two
  retries here.
- Or find the pins without access points before routing, from the pin
  access that the router computes first, and take their nets off at once.

Until one of them ends clean, the slice's final database is the one of run
021, and its four scan inputs stay in ``signoff/pending``.
