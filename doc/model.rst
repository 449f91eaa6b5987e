Ordering models
===============

A slice of Peterhead-L2P applies its requests in acceptance order, but it
holds every update and fill in its in-flight buffer until the write-back, and
lookups read the macros in the meantime. Whether the ordering rules of the
Peterhead-L2P interface (section Ordering) still hold is checked by two Murphi
models with the Rumur model checker, before the slice RTL is written. The
message model follows the requests, promotion marks and events of one span as
whole messages. The pipeline model follows one slice cycle by cycle, with its
macros, input FIFO, in-flight buffer and port arbitration.

Running the models
------------------

You run both models and their broken variants with ``make model`` from the
repository root. It needs the Debian package ``rumur``. For each model and
variant, Rumur generates a verifier in C, which is compiled with
``cc -O2 -mcx16`` and run. The two models run on 4 threads. The broken
variants run on one thread, because the search is then breadth first and the
counterexample is a shortest one. Every generated file, log and trace is
written to ``build/model``, and make prints a line for each run as it goes.

The run fails when a model reports an error, when a broken variant passes, and
when a broken variant fails on an assertion other than its own. A full run
takes about three minutes, of which about 70 seconds are generation and
compilation, and the message model needs about 1.1 GB of memory.

Every model checks its assertions and invariants, detects deadlock in the
stuttering sense (a reachable state from which every transition returns to
the same state), and has cover points. A cover point that is never reached is
an error, so no check can pass because its case never occurs.

Message model
-------------

The message model (``l2p_messages.m``) holds one span S of two pages. Page 1
stands for page 63, the page that completes a promotion. A second span T has
its extent in the coarse set of S, and a third span has pages in the fine sets
of S. Every action of the model is one message:

* The write path sends updates of S with a new PPA each. The span tracker
  follows them in acceptance order and sends one promotion mark an update on
  its own stream, which may lag behind the update.
* The fetch engine sends lookups of S, page fills and extent fills of S formed
  from the current mapping, and takes responses.
* Another span sends an extent fill into the coarse set of S and an update
  into the fine set of a page of S, whose victim may or may not be that page.
* The slice applies the request at the head of the queue in one step. An
  update waits for its mark and applies it at its read-modify-write. Each
  update and fill leaves an entry in the in-flight buffer, and the entries are
  written back in order at any later time.
* Events leave one at a time in the order made, each on the port of its kind,
  and the receiver takes them whenever it likes.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Slice
   * - Accepted requests not yet applied
     - 3
     - 4 in the top queue, 4 in the slice, and up to 6 in the top's input and
       skid registers
   * - In-flight buffer
     - 2
     - 8
   * - Event queue
     - 2
     - 4 credits
   * - Response queue
     - 1
     - 8 credits
   * - Updates of S
     - 3, PPA 2 to 4
     - any
   * - Fills of S
     - 2, page or extent
     - any
   * - Extent fill of T, update of the third span
     - 1 each
     - any
   * - Lookups
     - unbounded
     - any

The pages of S start mapped in flash to PPA 0 and 1 and absent from the
engine. An extent fill takes its base from one page and sets the override bit
of every page that the base does not serve. An update or fill waits until the
events that it raises fit in the event queue.

The model checks the following:

* A lookup that hits returns the mapping that the page has after every
  request accepted before it. So no lookup returns a mapping older than rules 2
  to 4 allow, nor one that was never sent.
* A lookup hits when an update or page fill of its page was applied before it
  and no request since could have evicted the page entry.
* The events of each span arrive in the order in which they were made, none
  lost and none repeated (rule 7).
* A demotion names an extent that an extent fill or a received promotion
  installed and that no earlier demotion removed.
* The macros hold every applied request whenever the buffer is empty.
* No state is a deadlock.

Because a request that is stuck at the head of the queue lets the queue fill
and every other activity drain, any request that waits forever shows up as a
deadlock. A liveness property (a drained state reachable from every state) was
tried first and passed, but its proof took about 390 of the 471 seconds of that
run, so it is left out.

The model leaves out ECC, the choice of the victim way (an eviction is a free
choice), ``CTRL.promote_en``, the distribution over four slices and the
response order between slices (rule 6), resets, and the timing of every
message. It drops a page fill only when the fine set, as every earlier request
left it, holds the page, and it then expects the page to hit. The drop of
decision 6 on an update or page fill that is still in the in-flight buffer
after a later request evicted its page is therefore not checked, nor the miss
that follows it. Credits are modelled as room in a queue. The fetch engine
and the event receiver always take what is offered in the end, as the
interface requires of the sender. A fetch engine that breaks that requirement
is not modelled.

Pipeline model
--------------

The pipeline model (``l2p_pipeline.m``) holds one slice cycle by cycle. One
rule is one clock edge. In each cycle the environment offers at most one
request to S0 while the input FIFO has room, and the requests are those of a
sender that keeps rule 5. The stores are the two fine sets of pages 0 and 1 of
span S, one entry each, and the one coarse set that every read-modify-write
(RMW) shares, which holds the extent of S or of another span T.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Slice
   * - Input FIFO
     - 2
     - 4
   * - In-flight buffer
     - 2
     - 8
   * - Write-back forced at the age of
     - 6 cycles
     - 16 cycles
   * - Updates and fills
     - 6 in all, updates with PPA 2 to 7
     - any
   * - Lookups
     - unbounded
     - any

An RMW that reads in S1 in cycle ``c`` moves through the pipeline as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - RMW
   * - ``c``
     - S1: reads both sets, allocates its entry and records the newest entry
       of its fine set and of its coarse set
   * - ``c + 1``
     - S2: raw read data registered
   * - ``c + 2``
     - S3: takes each line from the recorded entry if that entry's line is in
       the buffer, else from its own read data, modifies it and takes the
       promotion mark
   * - ``c + 3``
     - S4: the modified lines enter the buffer at the end of the cycle
   * - ``c + 4`` on
     - Lines usable by later RMWs and by the write-back

A lookup in S1 records the newest update or page fill entry of its LPN and
reads the macros. In S3 it takes the PPA of the recorded entry, if that entry
is still in the buffer, else the macro data. Port arbitration in S1 takes, in
this order:

1. The write-back of the oldest entry whose write-back has not started, when its
   lines are in the buffer and either it is 6 cycles old or the buffer is full
   and an update or fill is at the head of the FIFO.
2. The lookup at the head of the FIFO.
3. The update or fill at the head of the FIFO, when the buffer has room and no
   RMW read in the previous cycle. Every RMW of the model shares the coarse
   set, so this is the two-cycle spacing.
4. The same write-back, on a free port cycle.

The macros are written at the edge that ends the write-back cycle. The entry
then takes no new matches but keeps its lines one more cycle. An entry's age
counts the cycles since its S1, and the write-back is forced at 16 in the
slice and at 6 in the model. The buffer counts as full while it holds an entry
in its extra cycle.

The model checks the following:

* Every line that an RMW reads in S3, forwarded or from the macros, equals the
  line of a sequential reference of the stores that applies each RMW in turn.
  The events of an RMW follow from those lines, so they are not modelled
  apart.
* Every lookup equals a second copy of the reference applied at S1, that is in
  acceptance order, within the allowances of decisions 2 and 3 below.
* When the buffer is empty, the macros equal the reference, and both copies of
  the reference agree.
* Every write-back starts by the sixth cycle after its S1, and a request at the
  head of the FIFO waits at most 3 cycles. These bounds were found by lowering
  them until the run failed (5 and 2 fail). There is no deadlock.

The outputs always accept, so response and event credits are left out. The
model also leaves out the reset sweep, MBIST, ECC, the four ways and the victim
counter, and RMWs to different coarse sets, which may read on consecutive
cycles. The promotion mark travels with its update, which decision 11 below
makes safe. The model checks the slice part of rule 4, the write-back within
16 cycles of S1, but not the 64-cycle bound at the top ports, which also
counts the time in the top and slice queues.

Results
-------

These are the runs of the last ``make model``, on 4 threads for the models and
one thread for the broken variants. Times are the wall time of the verifier,
without generation and compilation.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 16,453,572
     - 56,534,104
     - 50.4 s
     - pass
   * - Pipeline model
     - 5,023,940
     - 18,965,908
     - 41.5 s
     - pass
   * - Message model, fill formed before an earlier update
     - 544,595
     - 1,241,014
     - 4.2 s
     - counterexample, stale mapping
   * - Message model, promoting update leaves its page entry
     - 2,959,827
     - 7,492,352
     - 23.9 s
     - counterexample, stale mapping
   * - Pipeline model, entry freed when its write-back starts
     - 24,664
     - 47,677
     - 0.3 s
     - counterexample, lookup result
   * - Pipeline model, no age limit
     - 57,089
     - 125,817
     - 1.4 s
     - counterexample, write-back wait
   * - Pipeline model, no spacing
     - 6,490
     - 9,580
     - 0.1 s
     - counterexample, stale line in S3

Every cover point was reached, among them a promotion, both kinds of
demotion, a dropped page fill, a lookup answered by the buffer, an RMW that
takes its line from an entry in its extra cycle, a write-back forced by age
ahead of a lookup, and a lookup inside the allowance.

The sizes were set by the runs below, made on earlier states of the two files.
The first three message runs ran at the same time, so their times are long.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Message model, first run, stopped on a read of an undefined mark in the
       model itself
     - 170
     - 0 s
     - model error, fixed
   * - Message model, first sizes, with the liveness property
     - 27,252,330
     - 471 s (7 min 52 s wall)
     - pass
   * - Same, without the liveness property
     - 27,252,330
     - 94 s
     - pass
   * - Same, request queue of 2
     - 6,457,946
     - 30 s
     - pass
   * - Same, one request of another span in all
     - 4,809,722
     - 22 s
     - pass
   * - Same, one extent fill and one update of other spans
     - 15,947,140
     - 41 s
     - pass
   * - Same, expected mappings kept at the head of the queue instead of with
       each lookup, as now
     - 16,453,572
     - 39 s
     - pass
   * - Stale fill, 4 threads
     - 1,102,669
     - 2 s
     - counterexample
   * - Stale fill, one thread
     - 544,595
     - 4 s
     - counterexample
   * - Promoting update leaves its page entry, 4 threads, before misses after
       a promotion were allowed
     - 1,096,742
     - 2 s
     - counterexample, miss
   * - Same, after
     - 2,854,798
     - 5 s
     - counterexample, stale mapping
   * - Same, one thread
     - 2,959,827
     - 19 s
     - counterexample, stale mapping
   * - Message model with its marks never delivered, to test deadlock detection
     - 306
     - 0 s
     - deadlock found
   * - Pipeline model, 2, 3 and 4 updates and fills
     - 13,572, 115,109 and 572,004
     - 0, 1 and 4 s
     - pass
   * - Pipeline model, 4 updates and fills, each broken variant on one thread
     - 24,664, 182,313 and 6,490
     - 1, 3 and 1 s
     - counterexample each
   * - Pipeline model, 4 updates and fills, write-back bound 5
     - 13,196
     - 0 s
     - fails
   * - Same, write-back bound 6 and 7
     - 572,004 each
     - 4 s each
     - pass
   * - Same, FIFO head wait bound 1 and 2
     - 6,279 and 22,090
     - 0 s each
     - fails
   * - Same, FIFO head wait bound 3, 4, 5 and 6
     - 572,004 each
     - 3 to 4 s
     - pass
   * - Pipeline model, 5 and 6 updates and fills
     - 1,895,062 and 4,639,162
     - 15 and 35 s
     - pass
   * - Pipeline model, 6 updates and fills, again
     - 4,639,162
     - 30 s
     - pass
   * - Same, each broken variant on one thread
     - 24,664, 56,989 and 6,490
     - under 1 s each
     - counterexample each
   * - Pipeline model with the allowance kept with each lookup, as now
     - 5,023,940
     - 34 s
     - pass
   * - Pipeline model, 6 updates and fills, input FIFO of 3
     - 18,473,958
     - 148 s
     - pass
   * - Pipeline model with the allowance cover points split by case
     - 5,023,940
     - 43 s
     - pass
   * - Four earlier full runs of ``make model``, the same states as in the
       results table: the message model
     - 16,453,572
     - 54.6, 50.0, 51.2 and 46.2 s
     - pass
   * - Same, the pipeline model
     - 5,023,940
     - 41.8, 43.5, 44.6 and 40.5 s
     - pass
   * - Same, the five broken variants in the order of the results table
     - as in the results table
     - 5.1, 22.0, 0.6, 0.9 and 0.1 s, then 3.5, 21.6, 0.3, 0.9 and 0.1 s,
       then 3.1, 22.1, 0.4, 0.9 and 0.1 s, then 3.5, 27.5, 0.6, 0.8 and 0.1 s
     - counterexample each

The input FIFO of 3 was dropped because it quadrupled the states without a new
case. In the run with the allowance split by case, every case of decision 3
was reached except a miss after a promotion, which needs an evicted page entry
and so the four ways that the pipeline model leaves out.

Counterexamples
---------------

Each broken variant is selected by one constant in its model, and each trace
below is the shortest one. The full traces are in ``build/model``. A directed
test for each is given, since the testbench checks the design and not the
models.

Fill formed before an earlier update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch engine breaks rule 5.

1. The fetch engine forms an extent fill of S with base 0 and a clear mask.
2. An update of page 0 to PPA 2 is accepted.
3. The fill is accepted in a later cycle.
4. A lookup of page 0 is accepted.
5. The slice applies the update (page entry 2, no extent) and then the fill,
   and writes both back.
6. The lookup returns base + 0 = 0 where 2 is expected.

This is the failing case of rule 5. The directed test is its legal
counterpart: send a fill and an update of one page at the same edge, then a
lookup of that page, which must return the update's PPA.

Promoting update that leaves its page entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update rules of the interface (section Update, step 3) let the promoting
update write the extent and nothing else.

1. An update of page 0 to PPA 2 starts the tracker row.
2. A page fill of page 1 with its flash PPA 1 is written, as page 1 is absent.
3. An update of page 1 to PPA 3 completes the span. The slice writes the extent
   with base 2 and raises the promotion, and page entry 1 still holds 1.
4. An extent fill of span T in the same coarse set replaces the extent and
   raises the demotion of S with reason 0.
5. After the write-backs, a lookup of page 1 returns the page entry 1 where 3
   is expected.

The directed test at full size: a page fill of page 63 of span S with PPA
``q``, updates of pages 0 to 63 with PPAs ``p`` to ``p + 63``, an extent fill of
a span with the same ``span[9:2]``, then after 64 cycles a lookup of page 63,
which must return ``p + 63``. An older update of page 63 before page 0 of the
run gives the same case.

Entry freed when its write-back starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the start of the model, with no other traffic.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - Update of page 0 to PPA 2 enters S0
   * - 2
     - The update reads in S1 and allocates its entry
   * - 4
     - Lookup of page 0 enters S0
   * - 5
     - The lookup reads in S1, matches the update's entry and reads a miss from
       the macros
   * - 6
     - The update's lines are usable and its write-back takes the free port.
       The broken design frees the entry at the end of this cycle
   * - 7
     - The lookup selects in S3, finds no entry and returns the miss that it
       read in cycle 5, where PPA 2 is expected

With the entry kept through cycle 7, the lookup takes PPA 2. An update or fill
that reads in the cycle before the write-back fails the same way. The directed
test sends an update of one LPN and then a lookup of that LPN 1 to 6 cycles
later, with nothing else to that slice, and every lookup must return the
update's PPA.

Lookup stream postponing a write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - Update of page 0 to PPA 2 enters S0
   * - 2
     - The update reads in S1
   * - 6
     - Its lines are usable, and a lookup takes the port
   * - 7 and 8
     - Lookups take the port again. In cycle 8 the entry is 6 cycles old, so
       the design writes it back and the lookup waits a cycle. The broken
       design lets the lookups continue, and the write-back waits as long as
       they come

The model takes an update because its trace is shortest. An extent fill waits
the same way, and it is the case that shows at the ports, because an extent
fill answers no lookup from the buffer. The directed test sends an extent fill
of span S with a clear mask, then a lookup of page 1 of S to the same slice
every cycle, and the lookup accepted 64 cycles after the fill must return the
extent hit.

Back-to-back RMWs to one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case of the design review's finding R2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - Update of page 0 to PPA 2 enters S0
   * - 2
     - Second update of page 0, to PPA 3, enters S0. The first reads in S1
   * - 3
     - The second reads in S1 and records the first's entry. The broken design
       lets it read on the next cycle
   * - 5
     - The second selects in S3 while the first's lines enter the buffer only
       at the end of this cycle, so it modifies the empty set read in cycle 3

In the model the second update rewrites its own page, so only the check of
the line in S3 sees it. At full size the second update misses the first's
way and can insert the page into a second way. The directed test that shows
at the ports is the review's case: an extent fill of S with a clear mask, 64
cycles, updates of pages 0 and 1 of S on consecutive cycles, 64 cycles, then
lookups of pages 0 and 1, which must return the updates' PPAs with result 1.
Repeat it with two LPNs 1,024 apart for a fine set.

Decisions
---------

The models had to settle the points below, which the specification must
state. The first is a fault in the update rules, and the model passes only
with the fix.

1. A promoting update also writes its page entry, as any update does in step 2,
   and sets no override bit. Otherwise an older entry of page 63 is exposed
   when the extent is demoted with reason 0.
2. A lookup answered from the in-flight buffer reports result 1, even where
   the page will be an extent hit once the entry is written back. This
   happens for the page of a promoting update and for a page fill of a page
   that a valid extent serves. The PPA is the same, but ``PAGE_HITS`` and
   ``EXTENT_HITS`` depend on timing.
3. The allowance of rule 4 covers every change of an extent that is still
   unwritten: an extent fill of the span, an extent fill of another span that
   evicts it, and the extent that a promotion writes. Until the write-back a
   lookup of that span may miss, or hit the older extent or page entry, within
   the same bound. When the sender keeps rule 5, the allowance never gives a
   PPA other than the current one, only a miss or another result code.
4. The write-back forced by age applies to the oldest entry whose write-back
   has not started, counts from that entry's read in S1, and goes ahead of
   lookups and RMW reads. Every write-back then starts within 16 cycles of its
   S1.
5. The write-back forced by a full buffer applies when an update or fill is at
   the head of the input FIFO, and an entry in its extra cycle counts as
   occupied.
6. A page fill is dropped when the fine tier holds a valid entry of the page or
   the in-flight buffer holds an update or page fill of the page, as
   "Peterhead-L2P interface", section "Page fill", states. The buffer entry
   drops the fill even when a later request has evicted the page from its fine
   set, or when the update wrote the page with an uncorrectable error, and the
   page then misses. An update of page P, an update that evicts P one cycle
   later, and a page fill of P 0 to 3 cycles after that give this case. The
   drop is decided in S3. A lookup whose S1 falls in or before that cycle
   returns the fill's PPA, and a later one does not match the fill.
7. Every RMW reads and writes back both its fine set and its coarse set. An
   extent fill uses the fine set of page 0 of its span, which it writes back
   unchanged, so it takes part in fine-set forwarding.
8. Lookups take forwarded PPAs only from update and page fill entries. An
   extent fill is seen by lookups only from its write-back.
9. An RMW can raise two events. The message model holds it until its events
   fit, but the slice knows them only in S3, so an RMW must read in S1 only
   when two event credits are free.
10. Events are ordered among themselves but not against the fills that you
    send. A demotion of span S made before you sent an extent fill of S can
    arrive after that fill was accepted. Its base tells the two extents apart
    unless they are equal.
11. The mark of an update must reach the slice by the update's S3, which is at
    the earliest three cycles after the update enters S0. A mark at most one
    cycle behind its update leaves one cycle of margin.
