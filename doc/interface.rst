Peterhead-L2P interface
=======================

Peterhead-L2P maps a 32-bit logical page number (LPN) of 4 KB pages to a 34-bit
physical page address (PPA). You send it lookups, updates and fills, and it
returns lookup responses and reports promotion and demotion events. This
document gives every port, field and register that you can see from outside
the top level ``l2p_top``, and the outcome wherever two requests meet on one
page, set, span or resource. A verification environment can be built from it
alone.

The span of an LPN is ``LPN[31:6]`` (64 pages). The engine is built from four
slices, and a request goes to slice ``LPN[7:6]``.

Ports
-----

Every transfer on a valid and ready pair completes at a rising edge of its
clock where both are high. A valid, once raised, must stay high with its data
unchanged until the transfer. A ready may rise and fall at any edge and never
depends on the valid in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Engine clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - Engine reset, active low, asserted asynchronously
   * - ``lookup_req_valid``, ``lookup_req_ready``, ``lookup_req_data[63:0]``
     - in, out, in
     - clk
     - Lookup request
   * - ``lookup_rsp_valid``, ``lookup_rsp_ready``, ``lookup_rsp_data[63:0]``
     - out, in, out
     - clk
     - Lookup response
   * - ``update_valid``, ``update_ready``, ``update_data[95:0]``
     - in, out, in
     - clk
     - Mapping update from the write path
   * - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - in, out, in
     - clk
     - Page or extent fill from the map fetch engine
   * - ``promo_valid``, ``promo_ready``, ``promo_data[63:0]``
     - out, in, out
     - clk
     - Promotion event
   * - ``demo_valid``, ``demo_ready``, ``demo_data[63:0]``
     - out, in, out
     - clk
     - Demotion event
   * - ``pclk``, ``presetn``
     - in
     -
     - APB clock, 100 MHz, and its reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB completion
   * - ``tck``, ``trst_n``
     - in
     -
     - Test clock, 50 MHz at most, and the TAP reset, active low
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - tck
     - IEEE 1149.1 TAP. ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - clk
     - Scan shift enable and chains, used only with SCAN_MODE set through the TAP

The three clocks are asynchronous to each other.

Lookup request
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``lpn``
     - Logical page number
   * - 47:32
     - ``tag``
     - Returned unchanged in the response
   * - 63:48
     - reserved
     - Not read. The fetch engine's request format keeps them for a queue number.

Lookup response
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 33:0
     - ``ppa``
     - The mapping, zero on a miss
   * - 35:34
     - ``result``
     - 0 miss, 1 page hit (fine tier or in-flight buffer), 2 extent hit, 3 never
   * - 36
     - ``ecc_corrected``
     - A way of the fine set read for this lookup had a single-bit error
   * - 37
     - ``ecc_uncorrectable``
     - A way of the fine set read for this lookup had an uncorrectable error
   * - 53:38
     - ``tag``
     - The request's tag
   * - 55:54
     - ``slice``
     - The slice that served the lookup (``LPN[7:6]``)
   * - 63:56
     - zero
     -

Update
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``lpn``
     - Logical page number
   * - 65:32
     - ``ppa``
     - New physical page address
   * - 95:66
     - reserved
     - Not read. The write path's format keeps them for a stream number.

Fill
~~~~

Bit 127 selects the kind of fill.

.. list-table::
   :header-rows: 1

   * - Bits
     - Page fill (bit 127 = 0)
     - Extent fill (bit 127 = 1)
   * - 25:0
     - ``lpn[25:0]``
     - ``span``
   * - 31:26
     - ``lpn[31:26]``
     - ``base[5:0]``
   * - 59:32
     - ``ppa[27:0]``
     - ``base[33:6]``
   * - 65:60
     - ``ppa[33:28]``
     - ``mask[5:0]``
   * - 123:66
     - not read
     - ``mask[63:6]``
   * - 126:124
     - not read
     - not read
   * - 127
     - 0
     - 1

So a page fill carries ``lpn`` in bits 31:0 and ``ppa`` in bits 65:32, and an
extent fill carries ``span`` in bits 25:0, ``base`` in bits 59:26 and ``mask``
in bits 123:60. Bit ``i`` of ``mask`` set means that page ``i`` of the span is
not served by the extent (it has been overridden by a later update).

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Promotion (``promo_data``)
     - Demotion (``demo_data``)
   * - 25:0
     - ``span``
     - ``span``
   * - 59:26
     - ``base``
     - ``base`` of the extent that was dropped
   * - 60
     - zero
     - ``reason``: 0 replaced by another span's extent, 1 every page overridden
   * - 63:61
     - zero
     - zero

The map
-------

Stores
~~~~~~

Each slice holds a fine tier and a coarse tier.

.. list-table::
   :header-rows: 1

   * - Store
     - Index
     - Tag
     - Entry
   * - Fine tier, 4 ways x 256 sets
     - ``{LPN[9:8], LPN[5:0]}``
     - ``LPN[31:10]``
     - valid, tag, PPA (57 bits) with 7 SEC-DED check bits
   * - Coarse tier, 256 extents
     - ``LPN[15:8]``
     - ``LPN[31:16]``
     - valid, tag, base, 64-bit override mask

Lookup
~~~~~~

A lookup returns, in this order of priority:

1. The PPA of the newest update or page fill of this LPN that is still in the
   in-flight buffer, with ``result`` 1.
2. ``base + LPN[5:0]`` and ``result`` 2, when the coarse set holds a valid
   extent of the lookup's span whose override bit ``LPN[5:0]`` is clear.
3. The PPA of a valid fine way whose tag matches and which has no
   uncorrectable error, with ``result`` 1.
4. Otherwise a miss: ``ppa`` 0 and ``result`` 0.

An in-flight update or page fill is newer than anything the macros hold, so it
comes first. An update sets the override bit of its page, so a valid extent
with a clear bit has no newer page entry in the fine tier.

The ECC flags describe the fine set as it is stored in the macros when the
lookup reads it, all four ways, whatever the result.

Update
~~~~~~

An update of page P in span S:

1. When the coarse set holds a valid extent of S, sets override bit P. When
   the mask is then all ones, the extent is dropped and a demotion of S with
   reason 1 is raised.
2. Writes the page entry into the fine set: into the way whose tag matches,
   else into the lowest invalid way, else into the way that the slice's victim
   counter names. The victim counter is two bits, cleared by ``rst_n``, and
   counts up by one each time it is used. A way with an uncorrectable error
   counts as invalid.
3. When the span tracker marks it as the update that completes a promotion
   (see below), it sets no override bit. It writes the extent of S (base =
   PPA - 63, mask clear), replacing any extent of S without an event, and
   writes its page entry as in step 2. When the coarse set held a valid extent
   of another span, that span's demotion with reason 0 is raised first, then
   the promotion of S. The page entry is needed because an older entry of the
   page could otherwise answer again once the extent is replaced.

Every write of a fine set re-encodes all four ways. A way with a corrected
error is written back corrected, and a way with an uncorrectable error is
written back as an empty way.

Page fill
~~~~~~~~~

A page fill of page P is dropped when the fine tier holds a valid entry of P
or the in-flight buffer holds an update or page fill of P, because that entry
is at least as new. Otherwise it is written as an update is in step 2 above,
with the same victim counter, and it touches no extent.

Extent fill
~~~~~~~~~~~

An extent fill of span S writes the extent (valid, tag, base, mask) into coarse
set ``S[9:2]``. When that set held a valid extent of another span, that span's
demotion with reason 0 is raised. An extent of S itself is replaced without an
event. The fine tier is not touched.

Promotion
~~~~~~~~~

Each slice has a span tracker of 128 rows, indexed by ``LPN[14:8]`` with tag
``LPN[31:15]``. It follows updates in the order in which they are accepted:

* An update of page 0 starts the row for its span, expecting page 1 and PPA + 1,
  whatever the row held.
* An update of the expected span, page and PPA advances the row. When that page
  is 63 the update is marked as completing a promotion, and the row is cleared.
* Any other update of the row's span clears the row.
* An update of another span in the same row, other than page 0, leaves the row
  as it is.

So 64 updates of one span, pages 0 to 63 in that order, with PPAs ``p`` to
``p + 63``, install the extent with base ``p`` and raise its promotion event,
as long as no other update of that span comes between them. Updates of other
spans may come between them. Promotion is enabled by ``CTRL.promote_en``. An
update accepted while it is clear is never marked and starts or advances no
row, but it still clears a row that tracks its span.

Events
~~~~~~

Each slice raises its events at the read-modify-write that causes them. The
top offers one event at a time, on ``promo_*`` or ``demo_*`` by its kind, and
offers the next event only after that one has been taken. So the events of one span, and all events of one
slice, leave in the order in which they were made, across both ports. Events
of different slices can leave in either order. The top serves the slices in
turn, so the oldest event of a slice that waits in the top leaves within four
transfers on ``promo_*`` and ``demo_*`` together, with at most one event of
each other slice ahead of it.

Ordering
--------

These rules give the outcome wherever requests meet.

1. Each slice applies lookups, updates and fills in the order in which they
   were accepted. Requests accepted at the same edge are applied in the order
   fill, then update, then lookup.
2. A lookup sees every update accepted before it or at the same edge,
   including updates still in the in-flight buffer.
3. A page fill answers lookups as an update would from the cycle after it is
   accepted. A fill that is then dropped can still answer a lookup that
   reaches the slice before the drop is decided. When the sender keeps rule 5,
   such a fill carries the PPA that the present entry holds, so the answer is
   the same.
4. Every other change reaches lookups when its read-modify-write is written
   back to the macros: an extent written by an extent fill or a promotion, a
   dropped extent, and a fine way or extent that is replaced. Until then a
   lookup can still be answered from the state before the change. Such an
   answer is never wrong: a replaced way or extent still holds its page's
   current mapping, because an update of that page would answer first from the
   in-flight buffer, and the pages of a promotion are answered from the fine
   tier (``result`` 1) with the same PPA as the extent. Every write-back
   finishes within 64 cycles of the acceptance of its request, so a lookup
   accepted 64 or more cycles later sees the change. This bound holds for
   traffic at up to the rated request rates given under "Throughput and
   latency", whether spread over the four slices or all sent to one slice, when
   ``lookup_rsp_ready``, ``promo_ready`` and ``demo_ready`` have been high for
   at least 300 cycles before the acceptance and stay high until the
   write-back.
5. The sender of fills must make each fill reflect every update that the engine
   accepted in an earlier cycle. An update accepted at the same edge as a fill
   is applied after it.
6. Responses of lookups to one slice leave in the order in which the lookups
   were accepted. Responses of lookups to different slices may leave in any
   order. Each carries its tag. The top serves the slices in turn, as for
   events, so the oldest response of a slice that waits in the top leaves
   within four transfers on ``lookup_rsp_*``, with at most one response of
   each other slice ahead of it.
7. Events leave in the order given above.

Requirements on the sender
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``lookup_rsp_ready``, ``promo_ready`` and ``demo_ready`` must never wait for
  a lookup, update or fill to be accepted. The engine keeps requests in order
  in each slice, so a lookup that waits for response space holds back every
  later request to its slice, fills included. A fetch engine that frees a miss
  slot only when its fill is accepted must reserve the slot before it issues
  the lookup.
* A fill must reflect every update that was accepted in an earlier cycle.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

* With traffic spread evenly over the four slices, the engine accepts one
  lookup and one update every cycle, with fills on top as slice port cycles
  allow.
* A slice serves a lookup every cycle and an update or fill every two cycles.
  Back-to-back updates of one span all go to one slice, and from idle 14 of
  them are accepted on consecutive cycles. Page fills to one slice whose fine
  and coarse sets all differ are accepted 20 in a row from idle. After that
  the rate falls to one every two cycles on average. The requests accepted at
  one edge enter their queues together, so while any slice's queue is full,
  ``lookup_req_ready``, ``update_ready`` and ``fill_ready`` are all low, and
  lookups and fills of every slice follow the burst's pace.
* A lookup accepted at edge ``n`` with no other request in flight has its
  response valid after edge ``n + 8``.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the engine: every stored mapping, the in-flight buffers, the
       queues, the span trackers, and the counters and their snapshots. It
       stops a running MBIST and clears its results. After it is released,
       each slice and the top sweep their macros to zero for 256 cycles.
       ``lookup_req_ready``, ``update_ready`` and ``fill_ready`` stay low until
       the sweep has finished, within 300 cycles of the release. Asserting
       ``rst_n`` drops every ready and valid of the clk ports at once, without
       waiting for an edge. An MBIST_RUN loaded while ``rst_n`` is asserted, or
       just before it and before the run has started, starts nothing. A
       ``SNAPSHOT`` request pending at ``rst_n`` copies nothing, and
       ``STATUS.snapshot_busy`` still clears.
   * - ``presetn``
     - Returns the APB registers to their reset values and ends a snapshot
       request in progress. The engine, its counters and their snapshots, and
       the TAP carry on. ``apb_pready`` is low while ``presetn`` is asserted.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and clears
       SCAN_MODE. A running MBIST finishes, and its results stay readable. The
       engine carries on.

A request offered in the first cycle in which a ready is high is accepted as
any other.

APB registers
-------------

The APB has no wait states. ``apb_pready`` is high from the third rising
edge of ``pclk`` after ``presetn`` is released, and low before. An access to an address that is not listed completes with
``apb_pslverr`` high and reads zero. Writes to read-only registers are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C325031
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``promote_en``. [1] ``ecc_flip_single``: every fine entry that an
       update or page fill inserts is written with codeword bit 0 inverted.
       [2] ``ecc_flip_double``: codeword bits 0 and 1 inverted. [2] wins
       over [1].
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``engine_ready``: the sweep after ``rst_n`` has finished.
       [1] ``snapshot_busy``
   * - 0x00C
     - ``SNAPSHOT``
     - WO
     -
     - Writing 1 to [0] copies every counter into its snapshot at one clk
       edge. ``STATUS.snapshot_busy`` reads 1 from the write until the copy is
       held.
   * - 0x010
     - ``LOOKUPS``
     - RO
     - 0
     - Lookups accepted
   * - 0x014
     - ``PAGE_HITS``
     - RO
     - 0
     - Responses taken with ``result`` 1
   * - 0x018
     - ``EXTENT_HITS``
     - RO
     - 0
     - Responses taken with ``result`` 2
   * - 0x01C
     - ``MISSES``
     - RO
     - 0
     - Responses taken with ``result`` 0
   * - 0x020
     - ``UPDATES``
     - RO
     - 0
     - Updates accepted
   * - 0x024
     - ``FILLS``
     - RO
     - 0
     - Fills accepted
   * - 0x028
     - ``PROMOTIONS``
     - RO
     - 0
     - Promotion events taken
   * - 0x02C
     - ``DEMOTIONS``
     - RO
     - 0
     - Demotion events taken
   * - 0x030
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Responses taken with ``ecc_corrected``
   * - 0x034
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - Responses taken with ``ecc_uncorrectable``
   * - 0x038
     - ``ECC_LAST``
     - RO
     - 0
     - [15:0] tag and [17:16] slice of the last response taken with
       ``ecc_uncorrectable``, [31] valid

Bits not listed read zero and ignore writes. ``SNAPSHOT`` reads zero.

The counters from 0x010 to 0x038 read the snapshot, not the live count. They
count in the clk domain and wrap at 2^32. The counters and their snapshots are
cleared by ``rst_n`` only. Take a snapshot, wait for ``STATUS.snapshot_busy``
to read 0, then read them. While ``STATUS.snapshot_busy`` reads 1 they read
zero, and a write to ``SNAPSHOT`` is ignored.

``CTRL`` bits reach the engine through a synchronizer within 4 clk cycles of
the write. A request accepted 4 or more clk cycles after a ``CTRL`` write uses
the new value. One accepted earlier that is still in the engine may use
either.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. There is no boundary scan. Data registers shift least significant
bit first.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE (selected after reset)
     - 32 bits, 0x14C3214B: version 1, part 0x4C32, manufacturer 0x0A5
   * - 0010
     - SCAN_MODE
     - 1 bit. Capture-DR loads the present ``test_mode``. Update-DR loads the
       register into ``test_mode``, which holds until the TAP is reset or the
       register is written again.
   * - 0011
     - MBIST_RUN
     - 1 bit. Update-DR with 1 starts March C- on all 16 macros at once.
   * - 0100
     - MBIST_STATUS
     - 262 bits, captured at Capture-DR, laid out below
   * - 1111 and every other code
     - BYPASS
     - 1 bit

MBIST_STATUS
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 0
     - ``done``: every engine has finished
   * - 1
     - ``fail``: some macro failed
   * - 2 + 48s + 16m to 17 + 48s + 16m
     - Slice ``s`` (0 to 3), macro ``m`` (0 ``fine0``, 1 ``fine1``, 2 ``coarse``):
       [0] fail, [8:1] first failing address, [15:9] first failing bit
   * - 194 + 14t to 207 + 14t
     - Tracker ``t`` (0 to 3): [0] fail, [7:1] first failing address,
       [13:8] first failing bit
   * - 261:250
     - clk cycles from the start to ``done``, saturating at 4095

The register reads all zeros until ``done``. Each macro is tested with words
of all zeros (0) and all ones (1) in this order of March C- elements, where up
steps the address from 0 to the last row and down steps it back to 0:

up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

A read fails when its word differs from the one last written. The first
failing address is that of the macro's earliest failing read in this order,
even when a lower address fails later, and the first failing bit is the lowest
bit index that differed in that read. The results are cleared when a run starts and held after it,
until the next run or ``rst_n``.

MBIST overwrites every macro. While it runs, and from then until the next
``rst_n``, ``lookup_req_ready``, ``update_ready`` and ``fill_ready`` stay low.
Start it with the engine idle, and release ``rst_n`` again before you send
traffic. A run takes at most 3,500 clk cycles.

Scan
----

With SCAN_MODE set, ``scan_en`` high shifts the four chains from ``scan_in``
to ``scan_out``, and ``scan_en`` low captures. Chain ``k`` runs through the
top's segment ``k`` and then chain ``k`` of slices 0 to 3. The chain order and
lengths are given with the scan-inserted netlists. The TAP and the reset
synchronizers are not on the chains.
