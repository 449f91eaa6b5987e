Peterhead-L2P implementation plan
=================================

Peterhead-L2P caches the map from a 4 KB logical page number (LPN) to a
physical page address (PPA) at two granularities. A fine tier holds single page
entries. A coarse tier holds extents, in which one base PPA maps a span of 64
contiguous pages and an override mask marks the pages that later updates have
moved. Four identical slices hold both tiers, each for a quarter of the spans.
One top level distributes the requests to them, returns their results, detects
spans that can be promoted to extents, and holds the registers and the test
logic. The design is built in ASAP7 for ``clk`` at 1.0 GHz at the SS corner
(0.63 V, 100 C).

What you see at the ports and registers is specified in "Peterhead-L2P
interface". This document specifies how the design produces it, and it refers
to that document by section instead of repeating it. The RTL, constraints, flow
and sign-off configuration use the names and bit positions given here. The
findings of "Peterhead-L2P design review" are cited by number, for example
design review R5.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Planned cells
     - Macros
   * - Slice, placed four times
     - ``l2p_slice``
     - 25,000
     - 3 x ``fakeram_256x128`` (``fine0``, ``fine1``, ``coarse``)
   * - Top
     - ``l2p_top``
     - 17,000 of its own
     - 4 x ``fakeregfile_128x64`` (trackers) and the four slices

The slices are instances ``u_slice0`` to ``u_slice3``, and slice ``n`` serves
the spans whose two low bits are ``n``. The clocks are ``clk``, ``pclk`` and
``tck``, the resets ``rst_n``, ``presetn`` and ``trst_n``, and the modes
``func``, ``shift``, ``capture`` and ``mbist``. SRAMs, clock gates and
synchronizers are used only through their wrappers ``l2p_sram_256x128``,
``l2p_rf_128x64``, ``l2p_clock_gate``, ``l2p_sync`` and ``l2p_reset_sync``.

Field widths and stores
-----------------------

An LPN has 32 bits and a PPA has 34. The span is ``LPN[31:6]``, and a request
goes to slice ``LPN[7:6]``. Each slice uses the remaining span bits for its set
indices and tags.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Index
     - Tag
     - Row
   * - Fine tier, 4 ways x 256 sets
     - ``fine0`` holds ways 0 and 1, ``fine1`` ways 2 and 3, at one index
     - ``{LPN[9:8], LPN[5:0]}``
     - ``LPN[31:10]``, 22 bits
     - Two ways of 64 bits
   * - Coarse tier, 256 extents
     - ``coarse``
     - ``LPN[15:8]``
     - ``LPN[31:16]``, 16 bits
     - One extent, 115 of 128 bits
   * - Span tracker, 128 rows a slice
     - One ``fakeregfile_128x64`` a slice, in the top
     - ``LPN[14:8]``
     - ``LPN[31:15]``, 17 bits
     - One tracker row, 58 of 64 bits

The bit positions are chosen as follows, and the RTL follows these tables. Bits
marked zero are written as zero and never read.

.. list-table:: Fine row
   :header-rows: 1

   * - Bits
     - ``fine0``
     - ``fine1``
   * - 63:0
     - Way 0
     - Way 2
   * - 127:64
     - Way 1
     - Way 3

.. list-table:: Fine way (one SEC-DED codeword)
   :header-rows: 1

   * - Bits
     - Field
   * - 33:0
     - PPA
   * - 55:34
     - Tag, ``LPN[31:10]``
   * - 56
     - Valid
   * - 63:57
     - Check bits

The code is systematic. Bits 56:0 of the codeword are the 57 data bits in the
order above, and ``l2p_secded_enc`` adds the seven check bits. All-zero data
encodes to an all-zero codeword, and a row of zeros therefore holds two empty
ways with correct check bits.

.. list-table:: Coarse row
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Override mask, bit ``i`` for page ``i``
   * - 97:64
     - Base PPA
   * - 113:98
     - Tag, ``LPN[31:16]``
   * - 114
     - Valid
   * - 127:115
     - Zero

.. list-table:: Tracker row
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 17:1
     - Tag, ``LPN[31:15]``
   * - 23:18
     - Next page
   * - 57:24
     - Next PPA
   * - 63:58
     - Zero

The macros have no write mask, and a fine row holds two ways. A write of a
slice macro is therefore either the sweep or the second half of a
read-modify-write, and no write is blind.

Slice
-----

A slice takes requests from the top in the order in which the top accepted them
and runs one pipeline around its three macros, which it reads and writes
together as one port. A lookup takes one port cycle. An update or a fill is a
read-modify-write that takes one port cycle to read and one to write back, and
it waits in the in-flight buffer in between.

Ports
~~~~~

Each slice input goes straight into a flip-flop, and each output comes straight
from one, except ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - Engine clock
   * - ``rst_n``
     - in
     - 1
     - Engine reset, not synchronized. The slice has its own
       ``l2p_reset_sync``.
   * - ``req_valid``
     - in
     - 1
     - A request is present
   * - ``req_kind``
     - in
     - 2
     - 0 lookup, 1 update, 2 page fill, 3 extent fill
   * - ``req_lpn``
     - in
     - 32
     - LPN. An extent fill carries ``{span, 6'b0}``.
   * - ``req_ppa``
     - in
     - 34
     - PPA of an update or page fill, base of an extent fill
   * - ``req_mask``
     - in
     - 64
     - Override mask of an extent fill
   * - ``req_tag``
     - in
     - 16
     - Lookup tag
   * - ``rsp_req_credit``
     - out
     - 1
     - One pulse for each input FIFO entry freed
   * - ``req_mark_valid``
     - in
     - 1
     - One mark for each update, in update order
   * - ``req_mark_promote``
     - in
     - 1
     - The marked update completes a promotion
   * - ``req_ecc_flip``
     - in
     - 2
     - [0] single, [1] double. A level from ``CTRL``.
   * - ``rsp_valid``
     - out
     - 1
     - A lookup result is present
   * - ``rsp_ppa``
     - out
     - 34
     - Result PPA, zero on a miss
   * - ``rsp_result``
     - out
     - 2
     - 0 miss, 1 page hit, 2 extent hit
   * - ``rsp_ecc_corrected``
     - out
     - 1
     - A way of the set read had a single-bit error
   * - ``rsp_ecc_uncorrectable``
     - out
     - 1
     - A way of the set read had an uncorrectable error
   * - ``rsp_tag``
     - out
     - 16
     - Tag of the lookup
   * - ``req_rsp_credit``
     - in
     - 1
     - The top freed one entry of the return queue of this slice
   * - ``evt_valid``
     - out
     - 1
     - An event is present
   * - ``evt_kind``
     - out
     - 1
     - 0 promotion, 1 demotion
   * - ``evt_span``
     - out
     - 26
     - Span
   * - ``evt_base``
     - out
     - 34
     - Base of the extent installed or dropped
   * - ``evt_reason``
     - out
     - 1
     - Demotion reason, 0 replaced, 1 every page overridden
   * - ``req_evt_credit``
     - in
     - 1
     - The top freed one entry of the event queue of this slice
   * - ``mbist_start``
     - in
     - 1
     - One-cycle pulse that starts March C-
   * - ``mbist_done``
     - out
     - 1
     - Held until the next start or ``rst_n``
   * - ``mbist_fail``
     - out
     - 3
     - Bit ``m`` for macro ``m``: 0 ``fine0``, 1 ``fine1``, 2 ``coarse``
   * - ``mbist_fail_addr``
     - out
     - 24
     - First failing address of macro ``m`` at ``[8m+7:8m]``
   * - ``mbist_fail_bit``
     - out
     - 21
     - First failing bit of macro ``m`` at ``[7m+6:7m]``
   * - ``test_mode``
     - in
     - 1
     - From the SCAN_MODE register of the TAP
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs, tied low in the RTL and connected by scan insertion

The parameter ``INFLIGHT_DEPTH`` is set inside ``l2p_slice``, and the top never
overrides it.

Input FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~

Requests enter an input FIFO of four entries whose head is stage S0. The FIFO
entries are the input flip-flops of the slice. A request that arrives at an
empty FIFO is therefore at the head in the next cycle. The top sends a request
only while it holds a request credit, and the slice pulses ``rsp_req_credit``
when S1 takes a request from the FIFO.

The credit round trip sets the FIFO depth (design review R5). The top loads a
request into its output register toward the slice at edge 1 and spends a
credit. The FIFO takes the request at edge 2. S1 takes it out at edge 3, where
the credit flip-flop of the slice is set, and the credit input register of the
top takes the pulse at edge 4. The top can spend the credit again at edge 5.
One credit thus serves one request in four cycles, and four credits let the top
send a slice a request each cycle. A single entry would give a slice one
request every four cycles, half of what evenly spread traffic needs.

After ``rst_n`` the top holds no request credits. The slice returns its four
only when its sweep is done.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Stage
     - Lookup
     - Update or fill
   * - S0
     - At the head of the input FIFO
     - At the head of the input FIFO
   * - S1
     - Takes a response credit. Matches its LPN against the in-flight entries.
       Drives the macro addresses and enables.
     - Waits for a free in-flight entry, two event credits and the set spacing.
       Takes the tail entry of the buffer, matches its fine and coarse sets
       against the older entries, and drives the macro reads.
   * - S2
     - Registers the 384 raw read bits
     - Registers the 384 raw read bits
   * - S3
     - Decodes the four ways, compares four tags, checks valid, tag and
       override bit of the extent, and takes the PPA of the entry matched in S1
     - Replaces the read data by the lines of the entries matched in S1,
       decodes, compares and checks the extent. An update takes its mark.
   * - S4
     - Merges by priority, adds ``LPN[5:0]`` to the base and loads the result
       register
     - Builds the new fine and coarse lines, writes them into its entry,
       decides whether a page fill is dropped, and raises events

The macros take the addresses driven in S1 at the edge that ends S1. S1 also
sends the write-backs and, after reset, the sweep. It chooses one use of the
port a cycle in this order:

1. The sweep, which runs alone after reset.
2. A forced write-back of the oldest in-flight entry.
3. The request at the head of the FIFO, when it may go: a lookup with a
   response credit, or an update or fill with a free entry, two event credits
   and its set spacing met.
4. An unforced write-back of the oldest entry, once its lines are complete.

Requests leave the FIFO in order. A request that waits holds back the requests
behind it, fills included, which is why "Peterhead-L2P interface", section
"Requirements on the sender", does not let the response and event readies wait
for a request to be accepted.

In-flight buffer
~~~~~~~~~~~~~~~~

The buffer has ``INFLIGHT_DEPTH`` entries, set at 8. The depth may be set
from 4 to 12 to bring the slice nearest 25,000 cells at the first synthesis,
because the lines in the buffer are most of the flip-flops of a slice. The
flow's synthesis gave these counts:

.. list-table::
   :header-rows: 1

   * - ``INFLIGHT_DEPTH``
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Cells
     - 25,710
     - 26,608
     - 28,761
     - 30,041
     - 26,861

Depth 8 is the nearest to the estimate. The counts do not rise evenly with the
depth, because the mapping for 700 ps of logic a stage differs between them. The
buffer is a circular queue. An update or fill takes the tail entry when its
read goes to the macros, and entries retire from the head in order. Their order
from the head is their age.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - LPN
     - 32
     - LPN of the request, which gives both set indices
   * - PPA
     - 34
     - PPA of an update or page fill, base of an extent fill
   * - Kind
     - 2
     - Update, page fill or extent fill
   * - Fine line
     - 256
     - The fine set after this request, encoded as it is written
   * - Coarse line
     - 128
     - The coarse set after this request
   * - Lines complete
     - 1
     - Set by S4
   * - Fine changed, coarse changed
     - 2
     - Which macros the write-back writes
   * - Answers lookups
     - 1
     - An update, or a page fill that has not been dropped. Cleared when a
       newer update of the same LPN takes an entry.
   * - Matchable
     - 1
     - Cleared when the write-back of the entry starts
   * - Age
     - 5
     - Cycles since the read, saturating at 16

Matching and forwarding
   In S1 a lookup compares its LPN with the entries that answer lookups and are
   matchable. At most one such entry exists for an LPN, because a newer update
   clears the flag of an older one and a page fill of a buffered LPN never sets
   it. An update or fill compares its fine set and its coarse set with the
   matchable entries and takes the newest match of each. A page fill also
   compares its LPN as a lookup does, to find whether it is dropped. The match
   travels with the request, and S3 selects by that match alone. In S3 a
   matched fine line replaces the fine rows ahead of the decoders, and a
   matched coarse line replaces the coarse row. A lookup takes the PPA of the
   matched entry in S3.

Set spacing
   An update or fill reads no earlier than two cycles after the read of the
   previous update or fill with the same fine set or the same coarse set. A
   read at edge ``e`` has its new lines in the buffer at edge ``e + 3``, and a
   read at edge ``e + 2`` is in S3 in the cycle after edge ``e + 3`` and finds
   them. A read at edge ``e + 1`` would select in S3 before the lines exist,
   and a bypass from S4 to S3 in the same cycle does not fit in 1 ns at SS
   (design review R2). At one update every two cycles the spacing costs
   nothing. The reads of a run of updates to one span, which share a coarse
   set, are always two cycles apart.

Write-back order
   Entries write back one a cycle from the head, in order, once their lines are
   complete. An entry that read at edge ``e`` writes back at edge ``e + 4`` at
   the earliest. A write-back writes ``fine0`` and ``fine1`` at the fine set
   when the fine line changed and ``coarse`` at the coarse set when the coarse
   line changed. A dropped page fill changes neither, so its write-back enables
   no macro, but it still takes its turn in S1. Each entry holds the newest
   copy of both its sets, and the writes leave in order, so the last write of a
   set is always the newest.

Forcing
   A write-back takes the port ahead of lookups and reads when the buffer is
   full and an update or fill waits at the head of the FIFO, or when the oldest
   entry has been in the buffer 16 cycles. Otherwise write-backs use the cycles
   that no lookup or read takes. The second condition bounds how long a steady
   stream of lookups can hold back a write-back.

Release
   When the write-back of an entry starts at edge ``w``, the entry stops
   matching, because a request that reads at edge ``w + 1`` or later finds the
   new data in the macros. It keeps its contents and its slot until edge
   ``w + 1``, because a request that read at edge ``w - 1`` matched it in S1
   and selects it in S3 in the cycle after edge ``w``. The slot can be taken
   again at edge ``w + 1``.

A lookup takes only the PPA of an update or page fill of the same LPN from the
buffer and reads everything else from the macros, which receive the other
changes of an update or fill at its write-back. Until then, a lookup of another
page can still hit a fine way that the update or fill replaced, or an extent
that an extent fill or a promotion replaced, and it does not yet see an extent
that they install. The mapping it returns was correct before that update or
fill. "Peterhead-L2P interface", section "Ordering", rule 4, states the
resulting delay for extent fills, and the bound is derived next.

Extent fill bound
~~~~~~~~~~~~~~~~~

An extent fill accepted at edge 0 reaches its coarse macro at its write-back.
The worst case is counted in port cycles of its slice.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Term
     - Cycles
     - Reason
   * - Transport
     - 3
     - The fill is pushed into the queue of its slice at edge 1 and can read at
       edge 3 at the earliest
   * - Queue and FIFO
     - 22
     - At most 11 requests ahead of it: 4 in the top queue of its slice, 3 of a
       group that waits in the input registers while the fill waits in the skid
       register, and 4 in the slice FIFO. Each takes at most two port cycles,
       its read and either one write-back or one cycle of set spacing. A lookup
       takes one.
   * - Own entry
     - 1
     - One more write-back frees an entry for the read of the fill
   * - Buffer age
     - 16
     - After its read, the write-back of the fill can wait behind lookups until
       the oldest entry is 16 cycles old
   * - Draining
     - 8
     - Then at most 7 older entries and the fill write back, one a cycle
   * - Total
     - 50
     - 14 cycles within the 64 that "Peterhead-L2P interface", section
       "Ordering", rule 4, states

The count assumes that the requests ahead of the fill find their response and
event credits. With ``lookup_rsp_ready``, ``promo_ready`` and ``demo_ready``
high, the return and event outputs of the top take one entry a cycle, and they
share it among the four slices by round robin. A request can therefore still
wait up to four cycles for each credit when all four slices return at the same
time. The 14 spare cycles absorb three such waits, but not contention that
lasts for the whole window. Case b of the ordering run and the pipeline model
check the bound on a steady lookup stream to the slice of the fill.

A stall of any of the three readies leaves up to 8 responses and 4 events a
slice waiting in the top. With all traffic on one slice, the other slices'
entries leave within 32 transfers once the readies are high again. The output
then returns a credit to the busy slice every cycle, and the count holds. On
spread traffic at the rated lookup rate the response output has no spare
cycle, so the contention can outlast the stall, and this count does not bound
how long it lasts. The 300 cycles of high readies that rule 4 asks for before
the acceptance rest on simulation instead. At the rated request rates, spread
and on one slice, every write-back accepted 300 or more cycles after the last
stall finished within 64 cycles.

ECC
~~~

Each fine way is a (64,57) Hsiao SEC-DED codeword, encoded by
``l2p_secded_enc``. S3 decodes the four ways that the request read from the
macros. It compares each stored tag with the request's in parallel with the
syndrome, and a way hits when nothing differs and the syndrome corrects none
of the tag bits, or when exactly one tag bit differs and the syndrome names
that bit. A way taken from the in-flight buffer is clean and is compared on
its own. A corrected way is used corrected. A way with an
uncorrectable error is not a hit, and an update or fill counts it as invalid
when it chooses a way. The flags of a lookup describe the four ways as read
from the macros, because a lookup takes no line from the buffer.

When an update or page fill changes the fine line, S4 re-encodes all four ways.
A corrected way is written back corrected, and an uncorrectable way is written
as an all-zero, empty way. ``req_ecc_flip[0]`` inverts codeword bit 0
(``PPA[0]`` in the layout above) of the way that the update or page fill
inserts, and ``req_ecc_flip[1]`` inverts bits 0 and 1, taking precedence. The
coarse tier and the trackers carry no check bits.

Merge
~~~~~

S4 of a lookup applies the priority of "Peterhead-L2P interface", section
"Lookup". The base plus ``LPN[5:0]`` is a 34-bit add of a 6-bit value and fits
in S4 after the S3 register.

S4 of an update or fill carries out the changes of the sections "Update", "Page
fill", "Extent fill" and "Promotion" of that document. It chooses the way,
builds both lines, records whether each line changed, and counts the victim
counter when it uses it. An update that completes a promotion writes the extent
with base ``PPA - 63`` in the same read-modify-write. No later update can
therefore be ordered before the new extent.

Events
~~~~~~

A read-modify-write raises its events in S4, in the order given in the section
"Update", step 3, and the section "Events" of "Peterhead-L2P interface". One
read-modify-write can raise a demotion and then a promotion. The slice
therefore holds a two-entry stage ahead of its event output register. An update
reads only when two event credits are free, an extent fill when one is free,
and a page fill needs none. S4 returns the reserved credits that it did not
use. The slice starts with four event credits, one for each entry of its event
queue in the top.

Marks come in update order into a mark FIFO of 32 entries. S3 of each update
takes the oldest mark, and fills and lookups take none. At most 9 marks can
wait (4 for updates in the top queue, 4 in the input FIFO and 1 in S2). The
FIFO cannot fill and needs no credits.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` has been released through the synchronizer of the slice, S1
writes zero into rows 0 to 255 of all three macros, one row a cycle, for 256
cycles. The slice then returns its four request credits.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Distributor
     - Input registers for lookups, updates and fills, slice select on
       ``LPN[7:6]``, a request queue a slice, request credits toward the slice
   * - Span trackers
     - One tracker a slice beside the update path, sending marks in update
       order
   * - Response return
     - A return queue a slice, a round-robin arbiter and the response output
       register
   * - Event queue
     - An event queue a slice, a round-robin arbiter and the event output
       register
   * - APB registers
     - Control, status, counters and their snapshots
   * - TAP
     - IEEE 1149.1 controller on ``tck``
   * - MBIST sequencer
     - Starts the engines, gathers done and fail, holds the results for the TAP

Each top port is registered at the boundary. An incoming ready drives the load
enable of its output register directly, and a transfer completes at the edge
where valid and ready are both high (design review R6). The 450 ps budget of
``lookup_rsp_ready`` leaves about 500 ps for that load enable's fan-out. No
outgoing ready depends combinationally on an incoming valid.

Distributor and queues
~~~~~~~~~~~~~~~~~~~~~~

The input registers of the three request ports sit at the west side of the
spine. The three ports share one registered ready. The requests taken at one
edge form a group, which waits in the input registers until each slice queue
that it names has room for its members, and is then pushed whole in the order
fill, update, lookup. While a group waits, the next group is taken into a skid
register, and the ready falls only when the skid register is full. A group thus
enters the queues in one piece, which keeps each slice in acceptance order, and
the ready depends on no incoming valid. The ready is also low until the tracker
sweep is done and each slice has returned its four request credits, and from an
MBIST start until the next ``rst_n``.

Each request queue holds 4 entries, takes up to three pushes a cycle, and
passes a request straight through to its output register toward the slice when
it is empty. It sends a request only while it holds a request credit.

The queue depth is not needed on evenly spread traffic, where the queues stay
nearly empty. It sets how long a burst to one slice is accepted at full rate.
Each entry holds a whole request with its 64-bit extent mask, and the three
pushes need a select on every entry, so the depth sets most of the top's
size. At 8 entries the four queues took 26,500 of the top's 46,409 cells. At 4
the top synthesizes to 34,693 cells, and the bench still accepts every
offered lookup and update on spread traffic.
The return queues and event queues hold one entry for each response or event
credit of their slice, 8 and 4.

Span trackers and marks
~~~~~~~~~~~~~~~~~~~~~~~

The tracker rules are those of "Peterhead-L2P interface", section "Promotion".
The tracker of each slice is an ``l2p_rf_128x64`` in the spine next to the port
edge of that slice. An update enters the queue of its slice when it is accepted
and does not wait for the tracker (design review R1). The decision of the
tracker follows on the mark stream.

.. list-table::
   :header-rows: 1

   * - Edge
     - Update path
     - Tracker
   * - 0
     - Input register takes the update
     -
   * - 1
     - Pushed into the queue of the slice, and on toward the slice when the
       queue is empty
     - The register file takes the row address
   * - 2
     - At the head of the slice FIFO at the earliest
     - Row written back, mark loaded into the register toward the slice
   * - 3
     -
     - Mark input register of the slice
   * - 4
     - In S2 at the earliest, S3 follows
     -

The mark thus reaches the slice no later than one cycle after its update, and
always before S3 of the update. With ``CTRL.promote_en`` clear, the mark is
sent with ``req_mark_promote`` low, and no row is started or advanced. The row
is still written whenever the update's span matches it, with the valid bit
clear, because the update breaks the run that the row tracks.

Updates of one row at consecutive edges meet in the register file. The second
reads at the edge where the first writes and gets the old row. A bypass
register holding the last written row and its index replaces the read data.
Compare, advance and bypass thus form a one-cycle loop. The row keeps the next
PPA itself. The loop compares it with the PPA of the update, and the row that
it writes holds that PPA plus one, which is computed outside the loop. Only the
valid bit of the written row depends on the compare and on ``promote_en``.

After ``rst_n`` the top writes zero into the 128 rows of each tracker inside
the slices' 256-cycle sweep (design review R8).

Response return
~~~~~~~~~~~~~~~

The results of each slice enter a return queue of 8 entries through an input
register of the top. A round-robin arbiter moves one result a cycle into the
output register that drives ``lookup_rsp_*``, adding the ``slice`` field. When
a result leaves its return queue, the top pulses ``req_rsp_credit`` to that
slice.

A lookup takes its response credit when it leaves S1 at edge 3. Its result is
in S2 at edge 4, S3 at 5, S4 at 6, the top input register at 7 and the output
register at 8, where its queue entry is freed and the credit flip-flop is set.
The credit input register of the slice takes the pulse at edge 9 and its count
at edge 10. A lookup that leaves S1 at edge 11 can take the credit again. Eight
credits, and eight queue entries, therefore let a slice return a lookup each
cycle.

Event queue
~~~~~~~~~~~

The events of each slice enter its event queue. A round-robin arbiter loads one
event into the output stage, which offers it on ``promo_*`` or ``demo_*`` by
its kind, and the next event is loaded only after that one has been taken. The
ready of the port that offers the event drives the load enable of the stage. A
freed queue entry returns ``req_evt_credit`` to its slice. The events of one
slice thus leave in the order in which the slice raised them, which is the
order that "Peterhead-L2P interface", section "Events", gives (design review
R11).

APB registers
~~~~~~~~~~~~~

The register map is in "Peterhead-L2P interface", section "APB registers". The
registers are in the ``pclk`` domain and answer without wait states. The
counters count in the ``clk`` domain at the transfers that they name, and their
snapshot registers are also in the ``clk`` domain. A write to ``SNAPSHOT``
starts a four-phase handshake into the ``clk`` domain, which copies all the
counters into their snapshots at one edge. ``STATUS.snapshot_busy`` is high
from the write until the acknowledge has returned. APB reads then take the held
snapshot. The testbench asserts that no snapshot register changes while
``snapshot_busy`` reads 0, which is why those reads need no multicycle path.

TAP
~~~

The TAP is an IEEE 1149.1 state machine on ``tck`` with the instructions and
data registers of "Peterhead-L2P interface", section "Test access port".
``tdo`` comes from a flip-flop on the falling edge of ``tck``. The SCAN_MODE
register drives ``test_mode`` to the top and the four slices. MBIST_RUN raises
the start request toward the sequencer, and MBIST_STATUS captures the held
results at Capture-DR. Its contents are valid when its ``done`` bit reads 1.

MBIST sequencer
~~~~~~~~~~~~~~~

The sequencer is in the ``clk`` domain. A start request from the TAP becomes a
one-cycle pulse that is sent to the four slices' ``mbist_start`` and to the
``l2p_march`` of the top for the four trackers, and it forces the three request
readies low until the next ``rst_n``. The sequencer sets ``done`` when all five
engines have finished, collects the slices' and trackers' results into the
MBIST_STATUS layout, and counts the ``clk`` cycles from the start pulse to
``done``, saturating at 4095. The results are cleared at the start pulse and by
``rst_n``, and held otherwise.

Lookup latency
--------------

Without contention, a lookup passes one register at each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that takes the lookup
   * - 0
     - Top input register
   * - 1
     - Top output register toward the slice, through the empty queue
   * - 2
     - Slice input FIFO (S0)
   * - 3
     - Macros, with the addresses from S1
   * - 4
     - S2 raw read register
   * - 5
     - S3 register
   * - 6
     - S4 result register
   * - 7
     - Top return queue input register
   * - 8
     - Top response output register

The response is valid after edge 8. The requirement allows 10 cycles, and two
remain for a repeater stage on the west buses if placement needs one (design
review R12). A lookup does not wait for the tracker.

Throughput
----------

On traffic spread evenly over the slices, each slice receives a quarter of the
lookups and a quarter of the updates. A lookup takes one port cycle and an
update two. A slice thus uses 0.25 x 1 + 0.25 x 2 = 0.75 of its port cycles,
and the engine accepts one lookup and one update each cycle. The remaining
quarter of the port cycles takes fills, at most one every eight cycles a slice,
which is one every two cycles for the engine. The request credits and the
response credits let a slice take a request and return a response each cycle
and do not limit this. The workload run measures the rate.

A run of updates to one span goes to one slice and shares one coarse set. That
slice reads one every two cycles (design review R10). While the engine accepts
one a cycle, the backlog grows by one update every two cycles. It takes three
entries of the slice FIFO, whose fourth request credit is on its way back, and
then the four entries of the top queue. When that queue is full, the next
update waits in the input registers, the one after it in the skid register,
and the shared ready falls. From idle, 14 updates are thus accepted back to
back: 5 that the slice has read, 3 in its FIFO, 4 in the top queue and one in
each of the input and skid registers. Page fills to one slice whose fine and
coarse sets all differ need no set spacing and read one a cycle until the
in-flight buffer is full, so 20 are accepted before the ready falls. From then
on the engine accepts about one request every two cycles. Lookups of that
slice wait behind the updates in order. Lookups of the other slices are held
to the same pace, because the readies are shared. The rate follows from the
requirement that a slice serves an update every two cycles, and the design
keeps it. The burst run measures it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - Held
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns, in phase with ``pclk``
     - 10 ns
     - 20 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``capture``
     - 1.0 ns
     - 10 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 1
   * - ``mbist``
     - 1.0 ns
     - 10 ns
     - 20 ns
     - MBIST select = 1

Timing uses 30 ps of uncertainty for setup and 8 ps for hold, with 5% OCV, in
all four modes. ``scan_en`` and ``test_mode`` are held by case analysis and
form no timing path.

Each reset is asserted asynchronously and released through ``l2p_reset_sync``
in the domain that it resets. With ``test_mode`` set the synchronizer passes
its input through, and the tester controls the reset. Each reset can be
asserted alone, and the crossings below are built so that a reset in one domain
starts nothing in another.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Reset
     - Clears
     - Carries on
   * - ``rst_n``
     - Top ``clk`` logic: queues, credits, trackers (by their sweep), counters
       and snapshots, MBIST sequencer and results, the ``clk`` side of the
       snapshot and MBIST start handshakes. Slices, each through its own
       synchronizer: FIFO, pipeline, in-flight buffer, mark FIFO, victim
       counter, credits, then the sweep.
     - APB registers, TAP. The ``clk`` copy of ``CTRL`` follows the register
       again through its synchronizers.
   * - ``presetn``
     - APB registers, the ``pclk`` side of the snapshot handshake
     - Engine, counters and snapshots, TAP
   * - ``trst_n``
     - TAP, SCAN_MODE and so ``test_mode``, the ``tck`` side of the MBIST start
       handshake
     - Engine, APB, a running MBIST and its results

The visible effect of each reset is specified in "Peterhead-L2P interface",
section "Reset". No port accepts or offers a transfer while the logic behind it
is in reset (design review R7). The synchronized reset of each domain, whose
assertion is asynchronous, is ANDed into each outgoing ready and valid of that
domain after its output register: ``lookup_req_ready``, ``update_ready``,
``fill_ready``, ``lookup_rsp_valid``, ``promo_valid`` and ``demo_valid`` under
``rst_n``, and ``apb_pready`` under ``presetn``. They fall as soon as the reset
is asserted, and the registers behind them are cleared at the next edges. This
gate is the only logic between an output register and its port, and its path
from the reset input is bounded by ``set_max_delay`` of 1.0 ns. The TAP has no
ready, and ``trst_n`` holds it in Test-Logic-Reset. After ``rst_n``, the
request readies stay low until the sweep is done, and a request offered in the
first cycle of a high ready is accepted like any other.

The readies rise about 266 cycles after ``rst_n`` is released: 2 for the
synchronizer, 256 for the sweep, 4 for the credit pulses and a few for the
registers that carry the credits to the readies.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - From, to
     - Scheme
   * - ``CTRL[2:0]``
     - ``pclk``, ``clk``
     - Level, one ``l2p_sync`` a bit. Each bit acts alone, and a write reaches
       the slices within 4 cycles.
   * - Snapshot request and acknowledge
     - ``pclk``, ``clk``, ``pclk``
     - Four-phase handshake, one ``l2p_sync`` each way, built against
       ``presetn`` and ``rst_n``. The ``clk`` side copies on the rising request
       only, so clearing the request by ``presetn`` copies nothing. A copy also
       needs a flag that ``rst_n`` clears and that is set once the synchronized
       request reads 0, so a request raised before or during ``rst_n`` copies
       nothing, while its acknowledge still completes the handshake.
   * - Counter snapshots
     - ``clk``, ``pclk``
     - Held data, read only after the acknowledge
   * - ``STATUS.engine_ready``
     - ``clk``, ``pclk``
     - Level, ``l2p_sync``
   * - MBIST start request and acknowledge
     - ``tck``, ``clk``, ``tck``
     - Four-phase handshake, one ``l2p_sync`` each way, built against
       ``trst_n`` and ``rst_n``. A toggle would start a run when ``trst_n``
       cleared it. The TAP holds its request through ``rst_n``, so a start also
       needs a flag that ``rst_n`` clears and that is set once the synchronized
       request reads 0. A request raised before or during ``rst_n`` is
       acknowledged and starts nothing.
   * - MBIST ``done``
     - ``clk``, ``tck``
     - Level, ``l2p_sync``
   * - MBIST results and cycle count
     - ``clk``, ``tck``
     - Held data, qualified by the synchronized ``done``
   * - ``test_mode``
     - ``tck``, ``clk`` and ``pclk``
     - Static. Set through the TAP before shift and held by case analysis.
   * - ``rst_n``, ``presetn``, ``trst_n``
     - Pin, own domain
     - ``l2p_reset_sync``

Each path into the first stage of a synchronizer (``sync_meta``) and each
held-data path is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
with ``set_false_path -hold``. The qualifier takes at least two destination
cycles to pass its synchronizer, and all bits of a held value settle before it
is used. There are no clock groups and no other false paths.

Test
----

Scan
~~~~

Each ``clk`` and ``pclk`` flip-flop is a scan flip-flop with a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one. Clock gates are
``ICGx1_ASAP7_75t_R`` inside ``l2p_clock_gate``, with SE tied to ``scan_en``.
Two groups of flip-flops are left off the chains, and the scan-inserted netlist
lists them:

* The reset synchronizers, because they need an asynchronous clear, which no
  ASAP7 scan flip-flop has, and ``test_mode`` bypasses them.
* The ``tck`` domain, because the TAP must hold SCAN_MODE and its state through
  shift and capture, and ``tck`` is not a scan clock.

Each slice has four chains, stitched by the flow after placement in placement
order and balanced so that the longest is within 2% of the shortest. The top
has four chains. Chain ``k`` runs through segment ``k`` of the top and then
through chain ``k`` of slices 0 to 3, and the top segments are sized so that
the four whole chains are also within 2%. A ``DLLx1_ASAP7_75t_R`` lockup latch
sits wherever a chain passes from one clock tree to another: from the ``pclk``
flip-flops to the ``clk`` flip-flops in the top segment, from the top to slice
0, and from each slice to the next. Chain order and lengths are handed over
with the scan-inserted netlists.

Two timing exceptions follow from the chains, and each is proved by the
structure. A scan flip-flop takes SI only while SE is high, and every SE is
``scan_en``, which the functional, capture and MBIST modes hold at 0 and only
shift sets to 1. Shift runs ``clk`` at 10 ns. So in every mode but shift no
value moves along a chain, and the chain hops into the slices
(``u_slice*/scan_in``) and the ``scan_out`` ports are given ten cycles for
setup there, with hold at the same edge. The tester reads ``scan_out`` only in
shift. The flow's own constraints give the paths from ``scan_en`` ten cycles
for the same reason, so that repair does not drive ``scan_en`` at 1 GHz, while
sign-off times them at 10 ns in shift.

MBIST
~~~~~

Each slice has one ``l2p_march`` for its three macros, and the top has one for
the four trackers. All start from the same pulse and run at 1.0 GHz in the
``mbist`` mode. The algorithm is March C-, the test for stuck-at and transition
faults that "BISR concepts and architecture", section 4.5, runs first in its
MBIST sequence:

up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

The BIST multiplexers sit in the SRAM wrappers on the macro inputs, and the
comparators take the S2 raw read register. The functional read path gains no
logic. The tracker engine registers its read data itself, because the tracker
path has no raw read register.

Section 4.4 of that chapter describes how MBIST hands its done flag, its fail
flag and the failing addresses latched in diagnosis registers to a repair
analyzer, which maps them onto spare rows or columns and asks MBIST to test
again. The macros here have no spare rows, so repair is not in scope. Each
engine instead holds ``done``, ``fail``, and the first failing address and bit
of each macro in registers outside the arrays, and the TAP reads them through
MBIST_STATUS.

March C- performs 10 operations on each word, one a cycle. A 256-row macro
takes 10 x 256 = 2,560 cycles and a tracker 1,280. The start pulse reaches a
slice engine through two registers, the last compare follows the last read by
two cycles, ``done`` returns through two registers and the sequencer adds one.
A run therefore takes about 2,570 cycles from the start pulse, and the limit of
3,500 leaves about 930. All 16 macros are active at once, which is the MBIST
case of the IR drop budget. The mbist and mbist_fault runs check the count and
the reported failures.

Floorplan
---------

The derivation of the outlines, keep-outs, pins and power grid is in
"Peterhead-L2P floorplan and power grid". This section gives its results.

A slice holds 25,000 cells at 0.14 um2 a placed cell (3,500 um2) and three
macros of 16.72 x 84 um (4,213 um2). At 53% these alone need a core of
14,554 um2 (design review R13). Taps and end caps (about 170 um2), about 2,070
hold buffers at five on each of the 414 macro inputs (about 290 um2), and 10%
growth of the cell area in routing (350 um2) raise that to about 16,080 um2.
The slice is therefore about 105 x 157 um, 16,485 um2 at 3:2, which leaves
about 400 um2 for the core margin. Its outline is set from the routed area of
the first full pass.

The top places the slices two by two around a spine that runs north to south.
Two slices and the 46 um spine side by side, with about 5 um at each edge, give
266 um. Two slices with a 10 um channel between them, and the same edges, give
334 um. The top is thus about 5:4 and taller than wide. The spine holds the
top's 17,000 cells (2,380 um2), the four trackers (1,124 um2) and the capture
flip-flops of the west ports at about 24% of its area, because it also carries
the buses between the slices and the west edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Slice orientation
     - West slices R0 with their ports on the east edge, east slices MY, all
       facing the spine
   * - Slice macros
     - ``fine0`` (MY) at the west edge, ``fine1`` (R0) facing it across the ECC
       and compare logic, ``coarse`` (MY) back to back with ``fine1``, and the
       pipeline, buffer and merge between the macros and the east ports
   * - Top ports
     - Data ports on the west edge, on the reserved M6 tracks over the west
       slices. APB, TAP, scan, clocks and resets on the south edge within the
       spine.
   * - Trackers
     - In the spine beside their slices' port edges
   * - Layers
     - Slices route M1 to M6 and leave a third of their M6 tracks free in bands
       for the buses of the top. The top routes to M7. M8 and M9 carry power
       from bumps at 50 um pitch.

Budgets
-------

The static IR drop limit is 3% per rail at 1.25 times the worse of full-rate
mixed traffic and all-macro MBIST. The drops of the two levels add, and the
limit is shared as 2.5% at the top and 0.5% in a slice (design review R9).
All-macro MBIST is the worse case for the macros, at 12 x 6 mW + 4 x 3 mW =
84 mW, or 105 mW at 1.25 times, about 1.8 W/mm2 over the core with the clock
and logic. The bumps sit at 50 um pitch with VDD and VSS in a checkerboard,
which gives each rail one bump per 5,000 um2, half the density of a grid that
gives each rail its own 50 um pitch. Scaled from the kit's case of 1.3% at
1.6 W/mm2 on such a grid, the top comes to about 2.9% with standard straps. The
M8 and M9 straps of the top are therefore widened and sized from an early drop
run with the bumps as sources. A slice comes to about 0.2%.

.. list-table::
   :header-rows: 1

   * - Target
     - Budget
   * - Static IR drop
     - 2.5% at the top, 0.5% in a slice
   * - SLVT cells
     - At most 32% of the cells at each level
   * - Scan chains
     - Longest within 2% of shortest at each level
   * - Lookup latency, throughput, MBIST length
     - As derived in the sections above

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - What the design does
   * - The 256-bit fine read through the BIST multiplexers, four decoders, tag
       compares and the merge
     - The raw read is registered in S2 with no logic ahead of it, decode and
       compare take S3 and the merge takes S4. The multiplexer that inserts a
       forwarded line ahead of the decoders is selected by the registered S1
       match.
   * - The fill bus under the M6 reservation
     - Pins on the reserved tracks, capture flip-flops at the west side of the
       spine, and the 550 ps budget timed over the 100 um unbuffered crossing
   * - Shift hold across three clock trees
     - Lockup latches at each tree and partition crossing, and shift hold
       repaired with ``scan_en`` left free in the flow
   * - Compare and advance in the tracker, a one-cycle loop
     - Bypass of the last written row, with the increment outside the loop
   * - The macros' typical-only timing views
     - Timed with a 10% derate, as sign-off does. Figures that rest on them are
       marked as estimates.
   * - IR drop of the top against its 2.5% share
     - Wide M8 and M9 straps sized from an early drop run
   * - Slice size, set mostly by the in-flight buffer
     - ``INFLIGHT_DEPTH`` chosen at the first synthesis, and the outline set
       from the first routed area
   * - The extent fill bound under contention for the shared return and event
       outputs
     - The derivation keeps 14 cycles spare. Contention from all four slices
       for the whole window can exceed it, and the recovery after a stall of
       the readies rests on simulation.
