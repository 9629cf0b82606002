trial-fence: group-table entries held together by a placement fence
===================================================================

This trial measures how global placement lays out the group-table entries of
run r23, then places r23's netlist again from ``3_2_place_iop.odb`` with the
entries inside an exclusive fence (``dbRegion`` and ``dbGroup``) west of the
notch's inner corner. Each placement used the flow's own settings
(``GPL_TIMING_DRIVEN=1``) at 4 threads, in a scratch work folder. Without the
fence the placement repeated r23 exactly through iteration 160. Nothing after
global placement was run.

Where the entries lie
---------------------

No entry of r23 is compact. The 140 flops of one entry span 202 to 228 um of
half-perimeter (median 212 um) at global placement, and entry 2 is not special
there. Each field, however, lies next to its own first logic, 1 to 6 um from
its loads:

.. list-table::
   :header-rows: 1

   * - field
     - one entry, half-perimeter (um)
     - one bit over the 32 entries (um)
     - where the 32 entries of the field lie
   * - page, asid
     - 33, 27
     - 113, 111
     - (45, 87) to (103, 154), each entry a block of its own
   * - list head and tail
     - 51
     - 31
     - (131, 71) to (161, 111), beside the pending buffer
   * - translation and attributes
     - 77
     - 11
     - (7, 93) to (49, 136), beside the response arbiter
   * - fill time
     - 43
     - 11
     - (20, 94) to (45, 119)

Page and asid form one block per entry because the head compare reduces all
52 bits of an entry to one match. The list, translation and fill-time fields
have no such tie: each bit feeds a 32-to-1 read mux over all entries (list
reads to the drain and the pending buffer, the answer mux to the response
arbiter) and is written from a per-bit broadcast of the fill. The placer
therefore builds bit slices of those fields beside their readers. What an
entry keeps across the block is its gated clocks and its load enable: entry
2's allocation clock reaches its page block at (52.5, 115) um and its list
head at (146.7, 88) um, 121.5 um apart, which is where the ECO of r23 put its
twin leaf buffers. The load enable of entry 2 (``place7476``, a BUFx6f) drove
60 loads over the same span, and the seven paths of r23 that missed the
correlation limit end on that net.

Fence
-----

.. list-table::
   :header-rows: 1

   * - at global placement
     - r23
     - whole table fenced (2,354 um2)
     - entries without translation and fill time (1,576 um2)
   * - entry half-perimeter, median (um)
     - 212.4
     - 125.9
     - 154.7
   * - allocation clock width, mean and worst (um)
     - 90.6, 113.3
     - 26.6, 50.0
     - 31.1, 53.0
   * - placer wire length (um)
     - 309,800
     - 476,400 (diverged, reverted)
     - 429,000
   * - routing overflow at the last routability pass
     - 91.8
     - 896.3
     - 413.5
   * - worst setup slack, placement parasitics, SS
     - +7.6 ps, no endpoint failing
     - -92.7 ps, 3,668 failing
     - -110.6 ps, 3,894 failing

The fence makes the entries compact and takes 38% more wire, four to ten
times the overflow and over 100 ps of setup, because it pulls the bit slices
away from the readers they serve. Net weights on the nets inside one entry
(``setWeight``) changed no position, and ``placement_cluster`` for each entry
made the placer diverge (GPL-0305). The fence is not used. The spread of an
entry's control nets is handled where they are built instead: design repair
splits nets of more than 16 loads, and the clock tree clusters sinks within
20 um (run r24).

Not run: any other fence shape, detailed placement and later stages, and the
fast corner.
