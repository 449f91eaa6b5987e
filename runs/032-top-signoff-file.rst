032 Top, sign-off file and scan-hop constraint mended
=====================================================

Run 029 stopped four groups of the top's sign-off on its own sign-off file
rather than on the layout. The file was mended and the affected checks were
run again (``--only``) on run 029's final database, which is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 029
     - Mended
     - Now
   * - power, ir
     - stopped: ``power.macro_mw`` named ``fakeram_256x128``, a macro of
       the slices
     - the entry is gone; each slice counts with its own run's 37.58 mW
     - power 198.1 mW passes; ir VDD 2.40%, VSS 2.52% against 2.5%
   * - structure
     - 14 constant outputs and 78 unread inputs unlisted
     - ``[[allow]]`` entries naming the reserved and zero fields of the
       interface specification, bit by bit
     - pass
   * - equiv, rtl
     - the slices' 16 ``scan_in`` pins differ
     - ``[[inserted]]`` holds them low with ``scan_en``, as the RTL ties them
     - pass, every output, register, clock and reset proved
   * - crossings
     - 633 crossings unlisted; rst_n reaching clock-gate enables
     - entries for the synchronizers, the two held-data reads (qualified),
       trst_n, the lockup hops into the slices, the slices' own reset
       inputs, and rst_n through the slices' valids and credit
     - pass in func, capture and mbist

The qualified entries are checked for their structure: the counter snapshot
is read only under the synchronized acknowledge, and MBIST_STATUS only
under the synchronized done. The ``other`` entries (trst_n, the lockup
hops, the slices' rst_n pins and the valids gated by the slices'
synchronized resets) are taken on their written reasons; the sign-off
report prints them as not verified.

The second crossings run found, behind the clock-gate enables, 52 counters,
write pointers and credit registers that rst_n also reaches through the
slices' timing views. Their reason is the same: each slice ANDs those
outputs with its synchronized reset, whose synchronizer clears
asynchronously, and the top's registers that take them are held in reset
by the top's own synchronized reset for as long.

The lockup latch into the pclk segment (``scan_lockup_0_1983`` to
``u_apb_regs.apb_pready_reg/SI``, setup -86.1 ps in run 029) had its setup
exception in the flow's mode only. ``flow/sdc/l2p_top.sdc`` now keeps it in
every mode but shift, with its reason: outside shift the hop carries no
data, since scan_en is held low, and in shift both clocks run at 10 ns.
That change takes effect on the next top layout (run 034).

The static drop stays open. Both worst points are the south trackers'
macros, which reach the grid only through M4 to M5 vias under the top's
5.4 um M5 straps.
