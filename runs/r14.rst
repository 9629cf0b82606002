r14: scan chains by clock leaf and a guarded ECO hold repair, the run of record
==============================================================================

Run r14 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit 78c5859 at the pinned 12 threads, from synthesis to GDS with the ECO,
then the sign-off command and the own checks. It carries four changes against
run r13:

- the scan chains are put in clock-leaf order after the tree
  (``flow/scan_reorder.tcl``), so that only shift paths between leaves carry
  skew;
- the ECO's hold repair keeps 20 ps of setup slack on every path it delays;
- the margin table takes the floorplan to 470 ps and global route to 80 ps,
  each the largest loss on record plus 10%;
- the flow reads the committed cell lists and runs at 12 threads.

Run r15 is the same commit and thread count again (runs/r15.rst).

Cause and fix
-------------

In run r13, 5,018 of the tree's 5,581 delay cells stood on scan shift paths.
The chains were stitched by place before the tree existed, so neighbours in a
chain often hung from different clock leaves, behind different clock gates.
On r13's tree with those cells taken out, shift paths between flops of one
leaf had 20.2 ps of hold slack at the fast corner (median of 2,034), and
those between the branches of different gates 7.1 ps (median of 5,239), under
the tree stage's 15 ps hold margin. Put in leaf order on that same
tree database (a trial outside the flow), 7,582 of the 9,399 shift paths stay
inside one leaf, and those under 15 ps fall from 5,000 to 1,062.

r13's worst setup path (``req_valid`` to ``u_request_in.req_ready``, +0.19 ps
at sign-off) took an HB4xp67 from the ECO's hold repair on the port net, which
the long path shares with the short ones. The input's hold check has no common
clock path to credit, so the 5% derates on about 220 ps of insertion at the
fast corner ask for delay on the short paths, and the ECO's repair then
protected setup only down to 0 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r13
     - r14
   * - synthesis
     - 43,442 cells, 13,063 um2 with the SRAMs
     - the same (4 minutes)
   * - floorplan repair
     - 30 cells resized at a 340 ps margin
     - 1,112 cells resized at 470 ps (485 up, 627 to a faster flavour)
   * - global placement
     - 13 minutes
     - 15 minutes
   * - tree and its repair
     - -38.7 ps before repair, +62.6 ps after (760 s); hold +15.0 ps with
       5,581 delay cells (643 s)
     - -92.0 ps before repair, +59.0 ps after (1,362 s); hold +14.9 ps with
       1,668 delay cells (166 s); 47,945 placed cells
   * - global route
     - no overflow, 537,901 um; +4.5 ps and hold -13.4 ps before repair,
       +70.8 ps and hold +10.0 ps after (2,130 s)
     - no overflow, 561,694 um; -27.0 ps and hold -22.4 ps before repair,
       +55.4 ps and hold -6.0 ps after (1,479 s; 20 delay cells)
   * - detailed route
     - 0 violations after 14 passes (42 minutes)
     - 1 violation after 20 passes (41 minutes), an M2 spacing of a clock
       net to the notch's obstruction at (102.59, 146.79) um
   * - routed block (ECO's extraction)
     - +10.5 ps, hold -2.7 ps; 16 slew and capacitance violations
     - +27.3 ps, hold +2.7 ps; 28 slew and capacitance violations

ECO
---

- port skew: the 416 port registers came from -71.0 to +45.8 ps of the mean
  (392.1 ps) at the slow corner; the two early leaves of the pending buffer's
  write clock took two BUFx2 each, to -40.9 ps;
- clock-pin slew: five twin leaf buffers, all on group-table allocation
  clocks, each at a group of 1 or 2 sinks;
- data slew: 7 BUFx6f in 6 nets;
- after those 16 cells: setup +33.7 ps, hold +0.9 ps, no slew or capacitance
  violation, and no setup repair; hold repaired to 12.1 ps with 20 delay
  cells, none of which took a path's setup slack under 20 ps;
- 36 cells new, resized or moved, and 47,840 nets routed again; the route
  ended after 20 passes with one violation, again an M2 spacing to the
  notch's obstruction, now of ``clknet_3_4__leaf_u_group_table.g_entry[29].alloc_clock``
  at (102.59, 117.59) um;
- on the new route: setup +37.4 ps, hold +9.1 ps; no swap was needed.

The net in the last violation is a leaf of entry 29's allocation clock. Eight
of its nine sinks stand at (94 to 100, 139 to 145) um, west of the notch, and
the ninth (``u_group_table.g_entry[29].way[0]``) at (117.5, 110.7) um, south
of the notch past its inner corner. The tree builder clustered them across
the corner, so the leaf's route runs down the notch's west edge, where the
router left one line end 13 nm from the obstruction in both routes.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/kittiwake_trq.toml -j 12 --record``
on r14's GDS (25 minutes)::

    FAIL  routing      5 of 6 items passed, 1320 s
            fail rules/Metal_Spacing/M2: 1 in build/signoff/kittiwake_trq/routing/violations.txt: clknet_3_4__leaf_u_group_table.g_entry[29].alloc_clock and obstruction: ... at 102.594 117.603 um
    SIGNOFF FAIL kittiwake_trq (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item is not applicable because the clean checkout stood outside the
project's workspace, where the command finds no locked limits to compare;
``signoff/kittiwake_trq.limits.toml`` is the locked file unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r14
   * - slack
     - setup +0.19 ps at SS (``req_valid`` to ``u_request_in.req_ready``);
       hold +1.65 ps at FF
     - pass: setup +37.4 ps at SS (``u_age_matrix.ready[3]`` to
       ``u_age_matrix.woken_over_limit``), +248.6 at TT, +331.7 at FF; hold
       +21.0 ps at SS, +17.6 at TT, +9.1 at FF
   * - clocks
     - clock slew 44.8 ps at TT; port skew 41.9 ps at SS
     - pass: clock slew 47.3 ps at TT; port skew 46.5 ps (limit 58.8)
   * - routing
     - pass
     - fail: the M2 spacing above
   * - drc, lvs
     - pass
     - pass (DRC on the 65 of 324 windows that the command draws)
   * - power, ir
     - 41.7 mW; drop 1.13% VDD, 1.01% VSS
     - 41.8 mW at TT; drop 1.04% VDD, 0.88% VSS
   * - cell area, wire
     - 7,932 um2; 446,826 um
     - 7,527 um2; 470,598 um
   * - goals
     - not set
     - pass, die 30,157.5 um2 against 30,158
   * - every other check
     - pass or not applicable
     - pass or not applicable (mutants with the same three survivors)

Own checks
----------

``make signoff`` at 78c5859 ran the own checks of that commit, whose
correlation check still compared each endpoint's own worst paths. It read 374
of 500 endpoints beyond 5% (mean +1.67%, worst +9.24%), with 465 of the 500
worst paths at the end starting at another register than at global route.
The same-path check of commit a6b1303 was then run on r14's databases
(``scripts/correlation.tcl`` with OpenRCX, 7 minutes)::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            -0.63%       0.95%       +5.78% 4         0         0             FAIL
    u_response_arbiter.g_miss_slot[5].entry[0]$_DFF_P_/D               939.3     894.4   +5.03%  none
    u_response_arbiter.g_miss_slot[6].entry[0]$_DFF_P_/D               939.2     893.9   +5.07%  none
    u_response_arbiter.g_miss_slot[4].entry[0]$_DFF_P_/D               939.2     893.9   +5.07%  none
    u_request_in.req_ready$_DFF_P_/D                                   474.8     448.9   +5.78%  none
    stage      database              worst slack  largest loss   margin  result endpoint
    floorplan  2_floorplan.odb            -809.6         401.8    470.0  pass   u_age_matrix.woken_over_limit$_SDFF_PP0_/D
    place      3_place.odb                 -13.9         -26.0    150.0  pass   u_miss_queue.g_ring[9].stored[67]$_DFFE_PP_/D
    cts        4_cts.odb                    59.0          24.3     60.0  pass   u_group_table.g_entry[31].page[2]$_DFFE_PP_/D
    grt        5_1_grt.odb                  55.4          43.6     80.0  pass   u_miss_queue.g_ring[0].stored[58]$_DFFE_PP_/D

No path of the 500 changed after global route, since the ECO's 20 delay cells
kept off them and it needed no setup repair. The four misses are estimate
error, all with the estimate above extraction. The layer RC in use was fitted
on run r7's routed block. Against OpenRCX on r14's final database it reads the
net capacitance +5.7% high on average (20.1% rms) and the resistance -0.1%
(1.1% rms), by ``flow/setup/fit_layer_rc.tcl`` run with its output kept out
of the repository. A fit to r14 would read +3.6% (18.9% rms). It was not
committed, because only a run that uses a fit can show its figure.

Hold repair's delay cells by path class (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - r13, after the tree
     - r14, after the tree
     - r13, final
     - r14, final
   * - scan shift
     - 5,018
     - 1,105
     - 5,127
     - 1,131
   * - SRAM inputs
     - 5
     - 7
     - 5
     - 5
   * - ports
     - 189
     - 190
     - 203
     - 192
   * - functional
     - 369
     - 366
     - 381
     - 380
   * - total
     - 5,581
     - 1,668
     - 5,716
     - 1,708

In r14, 1,860 of the 9,399 shift paths cross between clock leaves.

The other own checks of ``make signoff`` pass on r14's final database:
``check-scan`` (8 chains of 1,174 to 1,175 flops shift, 2,465 edges),
``check-xprop`` (no X in 336 edges), ``check-cells`` (48,074 placed cells,
+0.2% on the plan's 48,000, SLVT 13.9%) and ``check-floorplan`` (54.54% of
the L at the floorplan, 56.95% at the end).

Hand-off views
--------------

``make views-only`` wrote r14's views from its final database (5 minutes),
with the abstract's obstructions cut to the L (15 layers), and
``make views-check`` read them back against r14's sign-off report::

    views-check: func   slow   setup     +37.418    +37.418     +0.000  pass
    views-check: func   slow   hold      +20.969    +20.969     -0.000  pass
    views-check: func   fast   setup    +331.668   +332.002     +0.334  pass
    views-check: func   fast   hold       +9.053     +9.053     -0.000  pass
    views-check: shift  slow   setup   +5452.788  +5452.788     -0.000  pass
    views-check: shift  slow   hold      +20.969    +20.969     -0.000  pass
    views-check: shift  fast   setup   +5685.670  +5686.004     +0.334  pass
    views-check: shift  fast   hold       +9.053     +9.053     -0.000  pass
    views-check: PASS, every view read back and 8 figures within 1.0 ps of sign-off
