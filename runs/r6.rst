r6: through the tree, stopped at global route
=============================================

Run r6 takes commit 164cb5c (``GROUPS`` = 32, box 194.994 x 154.98 um) from
synthesis to global route at 8 threads in ``build/flow``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 43,317
   * - placed cells at detailed placement, taps excluded
     - 44,852 (11.1% SLVT)
   * - WNS, TNS at detailed placement, flow report (ideal clocks)
     - -127.6 ps, -244,148 ps
   * - WNS at detailed placement, func, own timing script
     - -65.0 ps, 2,161 endpoints below zero
   * - setup endpoints below the 20 ps margin right after the tree
     - 3,194, worst -115.4 ps
   * - after the post-tree repair (flow mode, placement parasitics)
     - setup +21.7 ps, hold +13.8 ps
   * - hold buffers of the post-tree repair
     - 4,851 (5,600 endpoints below the 15 ps hold margin)
   * - post-tree repair time
     - 1,092 s setup, 855 s hold

The post-tree repair met both margins: 254 cells resized (201 of them to a
faster flavour), 8 buffers and one clone for setup, and 4,851 hold buffers,
most of them on the shift paths that the flow times beside func. The flow's
``4_cts_final.rpt`` shows -197.7 ps, which is the slack before that repair,
because the repair runs in the post-tree hook.

Global route did not converge. After 30 passes the overflow stood at about
25,800, of which 20,800 lay in the gcells just inside the notch above its
inner corner::

    violation type: Horizontal congestion
        srcs: net:net8698 ... net:u_group_table.g_entry\[5\].alloc_clock ...
        comment: capacity:0 usage:211 overflow:211
        bbox = (116.8500, 105.4500) - (117.4200, 106.0200) on Layer -

The router then took the non-default rule off six clock nets that crossed
that corner (``GRT-0273``) and started again. The overflow fell to 11,535
after 5 more passes and stayed near 6,000 from pass 10 on, mostly over the TLB
SRAM under the notch's corner and in the 16.4 um between its top and the
notch's south edge. That strip and the M6 tracks over the SRAM (M2 and M4 are
blocked there) are the only ways between the part of the L under the notch
and the rest of the block, and the miss-queue ring was placed on both sides of
that SRAM.

The next run (r7) gives the strip more height with a taller box of the same
area (183.168 x 164.97 um, so the strip is about 23 um), narrows the TLB
channels from 21.6 to 18.9 um so that the SRAM band still leaves the west band
its rows, and builds the tree without the non-default rule.
