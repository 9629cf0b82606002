r8: the notch on the gcell grid, routed
=======================================

Run r8 takes the frozen RTL (164cb5c) in the outline of commit 4b91f0d and the
global-route step of commit 7aef5b3 from synthesis to GDS in ``build/flow``, at
8 threads up to the tree and 14 after.

Run r7 left 733 units of global-route overflow around the notch's inner
corner. About 320 of them sat in gcells that the notch's edges cut, and the
rest in the 23 um of rows between the corner and the TLB SRAM under it. The
outline was therefore redrawn:

- The notch's edges lie on a 5.13 um grid, a multiple of the site, the row and
  the 0.57 um gcell, at 102.6 and 112.86 um. The box is 172.368 x 174.96 um, so
  the notch takes 40.5% of the width and 35.5% of the height, and the scan
  floorplan fills 54.5% of the core L.
- The corner stands 28.56 um above the TLB SRAMs, over the middle of the second
  pair's channel, so the part of the L under the notch reaches the rest through
  that channel as well as across the rows.
- The pending buffer is two regfiles back to back with the last way and a
  column of three on the east edge, one of them flush under the notch, with a
  27 um channel between.

.. list-table::
   :header-rows: 1

   * - figure
     - r7
     - r8
   * - WNS, TNS at detailed placement, flow report (ideal clocks)
     - -57.5 ps, -13,512 ps
     - -57.4 ps, -24,578 ps
   * - global route of the placement, before the tree (own trial)
     - 
     - 19 units of overflow after 15 passes
   * - after the post-tree repair (placement parasitics)
     - +20.6 ps setup, +15.0 ps hold
     - +26.2 ps setup, +14.7 ps hold
   * - hold buffers of the post-tree repair
     - 5,454
     - 5,632
   * - global route overflow after the tree
     - 733 (H 14, V 11 at most)
     - 249 (H 8, V 9 at most)
   * - setup, hold at global route before repair
     - -683.3 ps, -178.8 ps
     - -204.8 ps, -70.7 ps
   * - setup, hold at global route after repair
     - no repair
     - -120.7 ps, +8.7 ps
   * - first detailed-route pass
     - 29,412 violations (18 minutes, 8 threads)
     - 33,148 violations (10 minutes, 14 threads)

Of the 249 units of overflow left after the tree, 193 are within 10 um of the
corner, and about 100 of them are nets that the router cut across the notch's
first gcells (capacity 0), mostly the group table's entry clocks. The rest is
one or two tracks over in gcells just west and south of the corner.

After the tree each SRAM clock pin hung alone on an ICGx1, with 310 to 354 ps
of slew at SS against the 60 ps that sign-off allows at a clock pin at TT. The
global-route step now makes those gates ICGx3 and puts a BUFx8 beside each
SRAM clock pin (48 ps at SS, placement parasitics).

The global-route step now repairs on global-route parasitics. The repair took
the setup WNS from -204.8 to about -56 ps (29 minutes, 710 cells resized, 57
buffers) and hold from -70.7 to +2.1 ps, but the incremental route and
legalization that follow left -120.7 ps. The worst path runs from the miss
queue's head through the group-table compare to a requeue write into the ring,
and the ring's gated clock arrives 66 ps before the head's::

    u_miss_queue.head[50]$_DFFE_PP_/CLK          459.5 (launch clock)
    ...
    u_miss_queue.g_ring[7].stored[8]$_DFFE_PP_/D 1650.1
    clock network delay (propagated)             393.0 (capture clock)
    -120.7   slack (VIOLATED)

Detailed route
--------------

The first attempt, with the 30 passes then committed, was stopped in its seventh
pass: the passes after the fourth each took 6 to 7 minutes on the notch's inner
corner and removed few violations there. Detailed route was then started again
on the same global route with ``DETAILED_ROUTE_END_ITERATION=7`` at 12 threads,
which the committed flow now keeps (pass 7 is the eighth). The counts of both
attempts were the same pass for pass.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 33,148
     - 10,333
     - 9,656
     - 1,796
     - 957
     - 835
     - 794
     - 777

After pass 5, 762 of the 835 violations lay within 10 um of the corner (342
shorts, 274 end-of-line keep-outs, 98 metal spacings, the rest cut spacing), in
the cells and nets of the group table, its entry clocks and the fill clock.

Sign-off
--------

The flow's final report reads -179.2 ps of setup at SS with extracted
parasitics, against -120.7 ps at global route. ``signoff run
signoff/kittiwake_trq.toml -j 12 --record`` on this GDS (18.7 minutes) ended::

    SIGNOFF OPEN kittiwake_trq (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r7
     - r8
   * - slack
     - setup SS -759 ps (5,554 endpoints), hold FF -181 ps (584)
     - setup SS -179 ps (3,093), hold FF -1.4 ps (4); TT and FF setup met
   * - clocks
     - clock slew at TT 443 ps on 117 pins, port skew 241 ps
     - clock slew at TT 337 ps on 334 pins, port skew met (43.7 ps)
   * - electrical
     - slew over on 1,151 pins at SS
     - slew over on 135 pins at SS (worst 0.432 ns)
   * - routing
     - 11,916 router violations
     - 790
   * - drc
     - 633 markers in 15 rules beyond a stock block's
     - 67 markers in 8 rules, all within 4 um of the corner
   * - lvs
     - 310 shorts
     - 16 shorts
   * - power, ir
     - 42.1 mW, 1.02%
     - 42.2 mW (29.2 mW of it the SRAMs' stated figures), 1.40% (9.8 mV)
   * - every other check
     - pass or not applicable
     - pass or not applicable (mutants 90% and 90%, coverage 100%)

Every open item is in ``signoff/pending``. The worst setup path is the one
read at global route, from the miss queue's head through the group-table
compare to a ring write, with the ring's gated clock about 66 ps ahead of the
head's. The violations of the routing, DRC, LVS and clock-slew checks all lie at
the notch's inner corner, in the group table's entry clocks and the nets
around them: 759 of the 790 router violations lie within 10 um of it, and the
67 DRC markers within 4 um. Sixteen nets that global route had cut across the
notch's first gcells kept wire or via shapes inside the notch, which the
project's floorplan check fails. The timing ECO stage (``make eco``) was written in this run's
session and was not run on it.

The project's own checks on the same run: scan shift through all eight chains
passes on the final netlist, the four-state simulation passes (336 edges), SLVT
is 10.9% of 53,040 cells, the floorplan check fails (16 nets with shapes in the
notch), and the correlation check fails (16 of 500 endpoints beyond 5%, mean
-3.91%, against 137 in r7; no stage margin covers its loss, the tree's 211.7 ps
least of all). The margin table was not changed, since r8 is not cleanly
routed. ``make views`` was not run.
