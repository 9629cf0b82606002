r2: clock gates opened on registered state
==========================================

Run r2 takes commit ff508fb through the clock tree, to check the fix that run
r1 called for. It kept r1's outline (196.992 x 156.6 um), although the load
enables added about 880 um2 of cells, so it ran at 57.4% of the L instead of
54%. The outline was resized after it (commit 6520b3a).

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (cfa8d3d)
     - r2 (ff508fb)
   * - synthesized cells
     - 40,289
     - 50,642
   * - WNS at detailed placement, ideal clocks
     - -31.7 ps
     - -54.5 ps
   * - WNS right after the tree, before repair
     - -241 ps
     - -175 ps
   * - endpoints the post-tree repair takes on
     - 908
     - 70

The queue and group-table gate enables no longer lead the list: the repair
starts from 70 endpoints instead of 908, with a write-mask pin of the pending
buffer's link SRAM worst. Its first passes then made things worse elsewhere:
at pass 20 the worst slack was -69.6 ps, 2,746 endpoints were short of the
20 ps margin, and the worst endpoint was the enable of the link SRAM's read
gate (``u_pending_buffer.u_link_read_gate``), whose read decision also comes
from the drain's choice in the same cycle. The SRAM read gates are the next
place for the same fix (gate on registered state, exact enable on
``ren_in``). The fix costs about 10,000 cells of load
multiplexers (about 880 um2), which is most of the rise in the synthesized
count, and 23 ps at placement, which the denser outline explains in part.
The placed instance count is now likely to pass 48,000 after hold repair, so
``GROUPS`` may have to come down to 32 or 36 once a routed run gives the
count.

Not reached at the time of this record: the end of the post-tree repair,
global route, detailed route, GDS and the sign-off run.
