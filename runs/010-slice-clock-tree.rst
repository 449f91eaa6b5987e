010 Slice, first clock tree
===========================

The slice went through ``make slice-cts`` on the placement of run 008, with
the tree on LVT buffers, the clock wires estimated on M5 and the three SRAM
clock pins taken off the clock net before the tree is built.

First attempt
-------------

The SRAM clock pins were hung back on the nearest ungated leaf net after the
tree. Hold repair at both corners then stopped at its buffer limit::

  [INFO RSZ-0046] Found 5413 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5889 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Two causes showed in the fast-corner paths. The leaf net with an SRAM on it
slowed its edge, and the SRAM clock arrived 90 ps after its leaf buffer, so
its 50 ps input hold failed by up to 117 ps. And the tree builder's latency
balancing put seven delay buffers in front of the ungated registers, while
the registers behind the clock gates came out 40 to 60 ps earlier::

  registers      sinks   min     mean    max    (fast corner, ps)
  ungated         776   169.9   184.0   211.5
  gated          5275   139.4   165.2   187.6

With a flop of one gated branch feeding a flop of the ungated tree, a scan
link from Q to SI failed hold by up to 55 ps. Building the tree with
``-balance_levels``, with a delay-buffer derate of 0.5, with the default
clustering or with clusters of ten and two clustering levels left the
spread unchanged, so the tree builder was kept as it is.

Fix
---

Each SRAM now has a BUFx8 clock buffer of its own beside its clock pin, fed
from the net above the nearest ungated leaf buffer. The SRAM is clocked a
little ahead of the registers around it, which suits both its input hold
and its read path. The hold margin fell from 10 to 5 ps and the repair may
add 40% of the cells as buffers::

  [INFO RSZ-0046] Found 4553 endpoints with hold violations.
      0 | ... | -72.576 | -47484.086 | u_reset_sync.sync_q_reg/RESETN
  final | ... |   5.002 |      0.000 | u_inflight.entry_coarse[633]_reg/SI
  [INFO RSZ-0032] Inserted 6621 hold buffers.

After legalization the stage ends with::

  worst slack max 23.2
  worst slack min -14.6
  Design area 9130 um^2 54% utilization.

The remaining hold misses are scan links in the in-flight buffer, and the
global-route stage repairs hold again. The 6,621 hold buffers add 5.6% to
the area. Reordering the chains by clock leaf after the tree would remove
most of them and is not done.
