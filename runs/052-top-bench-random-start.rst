052 The top bench from a random power-up state
==============================================

With the reset of the counters' upper halves dropped from
``rtl/top/l2p_counters.sv`` (``high <= '0;`` in the reset branch of
``g_count``), every run of the top bench passed. Verilator starts a run
from zeros unless told otherwise, the upper halves' reset value is zero,
and no run reaches the 65,536 events that would carry into them, so no
port showed the missing reset. This run gave one top run a random
power-up state and tried it on the RTL and on that change. No layout was
built or changed.

What changed
------------

The run ``+test=resets,mbist_reset_race,snapshot_reset_race`` in
``designs/l2p_top.json`` has ``+verilator+rand+reset+2`` added. Verilator
then fills every variable without an initial value, in the RTL, the macro
models and the bench, from the seed that sign-off passes
(``+verilator+seed+1``, seen in each run's ``.cmd`` file). The bench holds
its own random state apart from this seed (``+seed=N``), so its stimulus is
as before. The top bench already has twelve runs, the most that sign-off
allows, so the random start went into an existing run, the one whose cases
are about resets.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - 1
     - ``signoff run signoff/l2p_top.toml --only bench --out build/signoff/try_bench_good``
       on the RTL as committed
     - PASS, 17 of 17 items
   * - 2
     - ``sed -i '62s/high <= .0;/;/' rtl/top/l2p_counters.sv``, then
       ``signoff run signoff/l2p_top.toml --only bench --out build/signoff/try_bench_mutant``,
       then ``git checkout rtl/top/l2p_counters.sv``
     - FAIL, 16 of 17 items: only the random-start run fails
   * - 3
     - ``signoff run signoff/l2p_top.toml --only lock,design,bench,mutants --out build/signoff/try_function_top``
       and ``signoff run signoff/l2p_top.toml --only coverage --out build/signoff/try_coverage_top``
       on the RTL as committed
     - PASS

Results
-------

Step 2, chosen lines of the failing run's log: its first two errors, the
UPDATES error, the first error of a snapshot taken under traffic, and the
last line (the bench stops at 20 errors)::

    ERROR cycle 2209: LOOKUPS reads 2372468737 (8d690001), the bench counted 1 (00000001)
    ERROR cycle 2229: PAGE_HITS reads 2441347072 (91840000), the bench counted 0 (00000000)
    ERROR cycle 2289: UPDATES reads 2035286039 (79500017), the bench counted 23 (00000017)
    ERROR cycle 7669: LOOKUPS snapshot reads 2372472507, outside the bench's 3759 to 3823
    BENCH FAIL test=resets,mbist_reset_race,snapshot_reset_race: stopped after 20 errors

Every counter's upper half keeps its drawn value through ``rst_n``, and the
first snapshot after the reset shows it on ``apb_prdata``.

Step 3 on the RTL as committed:

- ``bench``: 17 of 17 items; the random-start run passes, and the figures
  are as before (lookup latency 9 cycles, MBIST 2,567 cycles, lookups and
  updates 100% accepted in ``workload``).
- ``mutants``: 29 of 30 caught and 20 of 20 in control, as before. The
  survivor is the one listed in the README (``l2p_mbist_sequencer``, read
  enable of the trackers' test port). The ``mutants`` check starts every run
  from ones (``+verilator+rand+reset+1`` before the run's plusargs), so in
  it this run starts from its random state instead.
- ``coverage``: lines 99.779% (903 of 905), branches 99.535% (428 of 430),
  as before; the lines not reached are the carry into the counters' upper
  halves.

Not run
-------

Gate-level simulation (``gatesim``) was not run with the changed run: it
needs the final netlists, and no layout was built in this run. That check
chooses its own power-up states, and the run's ``+verilator+rand+reset+2``
may stand in place of its all-ones start for this run. The slice bench was
not changed; its twelve runs start from zeros in ``bench``.
