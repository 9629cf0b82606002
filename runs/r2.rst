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

The clock-gate enables no longer lead the list: the repair starts from 70
endpoints instead of 908, and its worst endpoint is now a write-mask pin of
the pending buffer's link SRAM. The fix costs about 10,000 cells of load
multiplexers (about 880 um2), which is most of the rise in the synthesized
count, and 23 ps at placement, which the denser outline explains in part.
The placed instance count is now likely to pass 48,000 after hold repair, so
``GROUPS`` may have to come down to 32 or 36 once a routed run gives the
count.

Not reached at the time of this record: the end of the post-tree repair,
global route, detailed route, GDS and the sign-off run.
