012 Top, clock tree and global routing on the slice's tree views
================================================================

The top was built in a folder of its own, from synthesis through global
routing, on slice views written from the slice's clock-tree database (run
010). The final slice views replace them for the top's ECO stage.

Three faults showed and were fixed:

- With views of the placed slice, the slice's clock pin carried 481 fF and a
  1.7 ns insertion delay, and the tree builder inserted more than 500 delay
  buffers. Views written after the slice's tree give 10.8 fF and 311 ps.
- Global placement left a cell in the channel between two east slices,
  beyond the legalizer's 27 um reach (DPL-0036). The slice columns are now
  blocked for placement, and the legalizer reaches 60 um.
- The south slices' M4 clock pins were off the top's M4 tracks (DRT-0073, no
  access point). The slices now sit on a 0.192 um grid in y.

Three constraint faults of the flow's own mode were fixed as well: the
asynchronous resets counted their one-period bound from the registers' mean
arrival (-507 ps), scan_en into the pclk registers was timed in one clk
cycle, and so was the chain's hop from a clk lockup latch into the pclk
segment. The shift mode times both.

With the slices' clock pins fed ahead of the top's root buffer, the top's
registers arrived between 350 and 490 ps at SS, near the 413 ps of the
slices' registers. After the tree::

  [INFO RSZ-0094] Found 200 endpoints with setup violations.
  final | ... | 0.369 | ...
  [INFO RSZ-0032] Inserted 6714 hold buffers.

Global routing from M2 to M7 used 21.6% of the resources with no overflow,
and read setup -11.8 ps (TNS -14.7 ps) and hold -52.4 ps. Detailed routing
was running when the session ended, and its result is not recorded.
