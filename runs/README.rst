Runs
====

One row per run that decided something. Slacks are at the SS corner in ps,
from the flow's own reports (``func`` timing with ``scan_en`` free, 5%
derates); a run before the clock tree has ideal clocks. Counts exclude taps
and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - trial-g32
     - 038b90a
     - detailed placement
     - +10
     - 0
     - not run
     - not run
     - not run
     - 35,644
     - 12,256 (synthesis, with macros)
   * - trial-g40
     - 141d402
     - detailed placement
     - -4.5
     - -9.9
     - not run
     - not run
     - not run
     - 41,257
     - 13,227 (synthesis, with macros)
   * - r1
     - cfa8d3d
     - clock tree (repair running)
     - -31.7 (placement), -241 (tree, before repair)
     - -872 (placement)
     - not run
     - not run
     - not run
     - 41,319
     - 13,227 (synthesis, with macros)
   * - r2
     - ff508fb
     - clock tree (repair running)
     - -54.5 (placement), -175 (tree, before repair)
     - -27,641 (placement)
     - not run
     - not run
     - not run
     - 50,642 (synthesis)
     - 14,103 (synthesis, with macros)
   * - trial global route of trial-g40
     - 141d402
     - global route, no clock tree
     - not timed
     - not timed
     - not run
     - 0 (after 21 extra iterations)
     - not run
     - 41,257
     - usage 25.9% of M2 to M7

   * - r4
     - d6aa585
     - post-tree repair, stopped
     - -99.6 (placement), -13 (after 190 repair passes, against the 20 ps margin)
     - -40,545 (placement)
     - not run
     - not run
     - not run
     - 44,594 (placement)
     - 13,041 (synthesis, with macros)
   * - r5
     - 9f796e0
     - clock tree, no repair
     - -28.1 (placement, func), -153.6 (tree, before repair, func)
     - -175,587 (tree, func)
     - -85.2 (tree, before repair)
     - not run
     - not run
     - 
     - 
   * - r6
     - 164cb5c
     - global route, did not converge
     - -127.6 (placement), +21.7 (tree, after repair)
     - -244,148 (placement)
     - +13.8 (tree, after repair)
     - about 6,000 after 60 passes
     - not run
     - 44,852 (placement)
     - 
   * - r7
     - 164cb5c RTL, c68f2f9 outline, d7e2fc9 route
     - GDS, two detailed-route passes; sign-off run
     - -57.5 (placement), +20.6 (tree, after repair), -759 (sign-off, SS)
     - -13,512 (placement), -2,111,000 (sign-off, SS)
     - +15.0 (tree, after repair), -181 (sign-off, FF)
     - 733 after 15 passes
     - 12,255 router violations; 633 DRC markers beyond a stock block's
     - 52,088
     - 7,916 of cells (sign-off), die 30,217

   * - r8
     - 164cb5c RTL, 4b91f0d outline, 7aef5b3 route
     - GDS, eight detailed-route passes; sign-off run
     - -57.4 (placement), +26.2 (tree, after repair), -120.7 (global route, after repair), -179 (sign-off, SS)
     - -24,578 (placement), -141,500 (sign-off, SS)
     - +14.7 (tree, after repair), +8.7 (global route, after repair), -1.4 (sign-off, FF)
     - 249 after 15 passes
     - 777 router violations; 67 DRC markers beyond a stock block's
     - 53,040
     - 8,035 of cells (sign-off), die 30,158
   * - trial-pins
     - 8657797 pins on r8's netlist
     - global route after the tree, no repair
     - -8.3 (placement), +22.0 (tree, after repair), -38.7 (global route)
     - -36.0 (placement)
     - +14.2 (tree, after repair), -8.8 (global route)
     - none
     - not run
     - 
     - 
   * - r9
     - 164cb5c RTL, 8657797 pins, 62cf788 route, ECO of this record
     - GDS, twenty detailed-route passes, ECO with a second full route; sign-off run
     - -8.3 (placement), +22.0 (tree, after repair), +20.8 (global route, after repair), -38.5 (routed), +10.1 (ECO repair), -32.0 (sign-off, SS)
     - -36.0 (placement), -1,518.8 (routed), -1,099.5 (sign-off, SS)
     - +14.2 (tree, after repair), +10.1 (global route, after repair), +5.3 (sign-off)
     - none
     - 1 router violation; DRC and LVS pass
     - 52,051
     - 7,923 of cells (sign-off), die 30,158
   * - trial-eco45
     - r9's routed database, ECO at a 45 ps margin
     - ECO with a full route, finish report; no GDS
     - -19.0 (routed, after the ECO)
     - -43.0 (routed, after the ECO)
     - met
     - none
     - 1 router violation
     - 
     - 
   * - trial-vtswap
     - 58f8d59 (``flow/vt_swap.tcl`` on trial-eco45's routed database)
     - flavour swaps, finish, GDS, sign-off
     - +16.0 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - none
     - 1 router violation; DRC and LVS pass
     - 
     - 
   * - r10
     - 164cb5c RTL, r9's placement; 58f8d59 tree and route, c049d9f ECO
     - tree again, GDS, ECO with a second full route; sign-off run
     - +59.7 (tree, after repair), +59.5 (global route, after repair), +19.8 (routed), +30.0 (ECO swaps; sign-off, SS)
     - 0 (routed and sign-off)
     - +14.5 (tree), +10.1 (global route), +0.7 (routed), +0.15 (sign-off, FF)
     - none
     - 0 router violations in both routes; sign-off reads 35,450 router-rule violations and 18,970 DRC markers, and LVS fails, on the database that lost its patch wires in the ECO; before the ECO (r10pre) routing, DRC and LVS pass
     - 52,061
     - 7,929 of cells (sign-off), die 30,158
   * - r11
     - r10's routed block; d2035cf ECO
     - ECO with a second full route, GDS, sign-off run
     - +19.8 (routed), +13.1 (ECO route), +30.0 (ECO swaps; sign-off, SS)
     - 0 (sign-off)
     - +0.15 (sign-off, FF)
     - none
     - 0 router violations; sign-off passes routing, DRC and LVS
     - 52,061
     - 7,929 of cells (sign-off), die 30,158
   * - trial-ecofix
     - r10's routed block; ECO with ``flow/eco_fixes.tcl``, hold margin 5 ps
     - ECO with new cells and a second full route, finish, GDS; no sign-off
     - +19.8 (routed), +13.9 (ECO route), +19.0 (ECO swaps)
     - 0
     - -4.1 (ECO), -6.0 (final report, fast)
     - none
     - 1 router violation (M2 beside the notch's west edge)
     - 
     - 
   * - r12
     - r10's routed block; 53fd71a ECO, then the last hold swap by hand
     - ECO with new cells and a second full route, GDS, sign-off run
     - +19.8 (routed), +17.1 (ECO route; sign-off, SS)
     - 0
     - -0.17 (ECO route), +5.7 (after the flop swap; sign-off, FF)
     - none
     - 0 router violations; sign-off: 4 new nets open (no guide), routing,
       LVS and parasitics fail
     - 52,153
     - 7,938 of cells (sign-off), die 30,158
   * - r13
     - ed61050, from an empty build folder
     - the whole flow with ``make final`` (synthesis to GDS, ECO with new
       cells and a second full route); sign-off run
     - -3.9 (placement), +62.6 (tree, after repair), +70.8 (global route,
       after repair), +10.5 (routed), +11.7 (ECO swaps), +0.19 (sign-off, SS)
     - 0 (tree to sign-off)
     - +15.0 (tree), +10.0 (global route), -2.7 (routed), +1.65 (ECO;
       sign-off, FF)
     - none
     - 0 router violations in both routes; sign-off passes routing, DRC and
       LVS
     - 52,117
     - 7,932 of cells (sign-off), die 30,158
   * - r14
     - 78c5859, clean checkout, 12 threads
     - ``make signoff`` (synthesis to GDS with the ECO, sign-off run, own
       checks); scan chains by clock leaf, guarded ECO hold repair
     - -13.9 (placement), +59.0 (tree, after repair), +55.4 (global route,
       after repair), +27.3 (routed), +37.4 (ECO route; sign-off, SS)
     - 0 (tree to sign-off)
     - +14.9 (tree), -6.0 (global route), +2.7 (routed), +9.1 (ECO route;
       sign-off, FF)
     - none
     - 1 router violation in both routes (M2 spacing to the notch's
       obstruction); sign-off fails routing on it, DRC and LVS pass
     - 48,074
     - 7,527 of cells (sign-off), die 30,158
   * - r15
     - 78c5859, clean checkout, 12 threads
     - the same flow again (``make final``), beside r14, to compare
     - the same databases as r14 from synthesis to the ECO's fill
       (runs/r15.rst)
     - 0
     - as r14
     - none
     - as r14 (1 router violation)
     - as r14
     - as r14
   * - r16
     - d887c07, clean checkout in the workspace, 12 threads
     - ``make signoff`` (synthesis to GDS with the ECO, sign-off run, own
       checks); the notch's via-less M3 tracks obstructed, layer RC fitted
       on r14
     - +12.3 (placement), +57.2 (tree, after repair), +51.0 (global route,
       after repair), +14.0 (routed), +26.7 (ECO route; sign-off, SS)
     - 0 (tree to sign-off)
     - +14.8 (tree), +10.5 (global route), -1.2 (routed), +5.2 (ECO route;
       sign-off, FF)
     - none
     - 0 router violations in both routes; SIGNOFF PASS (routing, DRC and
       LVS pass); route correlation fails on 5 of 500 paths
     - 47,943
     - 7,506 of cells (sign-off), die 30,158
   * - r17
     - d887c07, clean checkout, 12 threads
     - the same flow again beside r16; paused during r16's route and
       stopped after its detailed route's fifth pass (runs/r16.rst)
     - not reached
     - not reached
     - not reached
     - none
     - the same violation counts as r16 through pass 5
     - not reached
     - not reached
   * - r18
     - c340039, clean checkout in the workspace, 12 threads
     - ``make signoff``; layer RC scaled to r16's global-route estimate
       (runs/r18.rst)
     - +7.0 (placement), +61.7 (tree, after repair), +80.1 (global route,
       after repair), +10.2 (routed), +25.2 (ECO route; sign-off, SS)
     - 0 (tree to sign-off)
     - +15.0 (tree), +10.5 (global route), +2.6 (routed), +10.7 (sign-off,
       FF)
     - none
     - 0 router violations; SIGNOFF FAIL on electrical (one data pin at
       320.7 ps) and clocks (74.7 ps at TT); route correlation fails on 8 of
       500 paths
     - 48,098
     - 7,518 of cells (sign-off), die 30,158
   * - r19
     - d3e79ea, r18's databases through the fill cells, 12 threads
     - the ECO again with the data-slew fix; stopped during its route
     - not reached
     - not reached
     - not reached
     - none
     - not reached
     - not reached
     - not reached
   * - r20
     - e822a9d, r18's databases through the fill cells, 12 threads
     - ``make signoff`` from the ECO on, with the data-slew and clock-twin
       fixes (runs/r18.rst)
     - +24.7 (ECO route; sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - none
     - 0 router violations; SIGNOFF PASS (29 passed); route correlation
       fails on 8 of 500 paths
     - 48,116
     - 7,521 of cells (sign-off), die 30,158
   * - r21
     - 814d082 (flow of e822a9d), clean checkout, 12 threads
     - ``make signoff SIGNOFF_RECORD=--record``, the run of record
       (runs/r21.rst)
     - +24.7 (ECO route; sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - none
     - 0 router violations; SIGNOFF PASS (28 passed); route correlation
       fails on 8 of 500 paths, as on r20
     - 48,116
     - 7,521 of cells (sign-off), die 30,158
   * - r22
     - 9a2dd6b (flow of e822a9d, views an SDC a corner), clean checkout,
       12 threads
     - ``make signoff``, then the views, their readback and the integration
       figures (runs/r22.rst)
     - +24.7 (ECO route; sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - none
     - 0 router violations; SIGNOFF PASS (29 passed, record check included);
       views read back within 0.001 ps; route correlation fails on 8 of 500
       paths, as on r21
     - 48,116
     - 7,521 of cells (sign-off), die 30,158
   * - r23
     - b3c1fa0 (release 1.0), clean checkout, 12 threads
     - ``make signoff``, then the views, their readback and the integration
       figures; the run of record (runs/r23.rst)
     - +24.7 (ECO route; sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - none
     - 0 router violations; SIGNOFF PASS (29 passed, record check included);
       views read back within 0.001 ps; route correlation fails on 8 of 500
       paths, as on r21
     - 48,116
     - 7,521 of cells (sign-off), die 30,158
   * - trial-fence
     - f5a5bba (r23's ``3_2_place_iop.odb``, a fence for the group table), 4 threads
     - global placement (runs/trial-fence.rst)
     - -110.6 (placement parasitics; r23 +7.6)
     - not read
     - not run
     - 413.5 (routability pass; r23 91.8)
     - not run
     - not read
     - not read
   * - r24
     - ef451d4 with the flow of 1d4949c but the leaf split, 6 threads, 12 for
       detailed route
     - detailed route; the layer RC fit of c392b41 (runs/r24.rst)
     - +67.7 (global route after repair)
     - 0
     - +10.0 (global route)
     - none
     - 0 router violations after 5 passes
     - 49,612
     - not read
   * - r25
     - c392b41 (release 1.1), clean checkout, 12 threads
     - ``make signoff SIGNOFF_RECORD=--record``, then the views, their
       readback and the integration figures; the run of record (runs/r25.rst)
     - +68.6 (ECO route; sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - none
     - 0 router violations; SIGNOFF PASS (28 passed); route correlation
       passes, 0 of 500 paths beyond 5%
     - 49,875
     - 7,632 of cells (sign-off), die 30,158
   * - r26
     - 229bef8 (the mended miss path), clean checkout, 12 threads
     - ``make signoff SIGNOFF_RECORD=--record`` (runs/r26.rst)
     - +25.8 (sign-off, SS)
     - 0
     - -52.5 (sign-off, SS; fill port)
     - none
     - 10 router violations at the notch's inner corner; SIGNOFF FAIL
       (routing, lvs, slack); cells and route correlation (3 of 500) fail
     - 51,943
     - 7,912 of cells (sign-off), die 30,158
   * - r27
     - a426e01 on r26's build folder, 12 threads
     - ``make signoff`` with a route repair stage after the ECO, then taken
       out (runs/r27.rst)
     - -689.7 (sign-off, SS)
     - -2,064 ns (5,670 endpoints)
     - -175.7 (sign-off, SS)
     - congestion warning in the incremental global route
     - 0 router violations; SIGNOFF FAIL (slack, clocks, electrical)
     - not read
     - not read
   * - trial-corner
     - 860ceb6, clean checkout, 12 threads
     - detailed placement: DPL-0033 on the taps under a placement blockage at
       the notch's inner corner (runs/trial-corner.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - r28
     - 4fc31d9 through the route, 4a069fa from the ECO on (same build), 12
       threads
     - ``make signoff SIGNOFF_RECORD=--record`` (runs/r28.rst)
     - +40.8 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - none
     - 0 router violations; SIGNOFF PASS (28); route correlation fails (171
       of 500)
     - 51,343
     - 7,830 of cells (sign-off), die 30,158
   * - r29
     - 216b493, clean checkout, 12 threads
     - tree stage: OpenROAD crashed in the design repair after the tree
       (signal 11); continued after ``make cts`` to global route as a look
       ahead, stopped in its setup repair (runs/r29.rst)
     - +22.2 (detailed placement); +13.0 in global route's repair
     - 0 (detailed placement)
     - not read
     - none
     - not run
     - not read
     - not read
   * - r30
     - 216b493, clean checkout, 12 threads
     - tree stage: the same crash at the same driver (runs/r29.rst)
     - +22.2 (detailed placement)
     - 0
     - not run
     - not run
     - not run
     - not read
     - not read
   * - r31
     - cca733a, a copy of r30's build that make ran again from synthesis,
       12 threads
     - tree stage with r29's make variables, past the crash point; stopped by
       a 20-minute time-out in setup repair (runs/r29.rst)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - not read
   * - r32
     - cca733a, clean checkout, 12 threads
     - ECO's detailed route, stopped at 36 violations (runs/r32.rst)
     - +36.3 (global route)
     - 0 (global route, after repair)
     - +10.5 (global route)
     - 119, at the notch's inner corner
     - 11 after detailed route, 36 in the ECO's route when stopped
     - not read
     - not read
   * - r33
     - a90573c, clean checkout, 12 threads
     - sign-off: SIGNOFF FAIL on electrical (5 pins of one net over slew)
       and clocks (one port register 68.5 ps off the mean against 58.8);
       route correlation fails, 5 of 500 (runs/r33.rst)
     - +17.8 (sign-off, SS)
     - 0
     - +8.5 (sign-off)
     - none
     - 0 router violations (flow's route and ECO's route)
     - 50,272
     - 7,688 of cells (sign-off), die 30,158
   * - r35
     - aa2ade5, clean checkout, 12 threads
     - sign-off: SIGNOFF PASS, 28 checks; route correlation fails, 9 of
       500, and the tree stage's margin (runs/r35.rst)
     - +10.2 (sign-off, SS)
     - 0
     - +7.8 (sign-off)
     - none
     - 0 router violations (flow's route and ECO's route of 98 nets)
     - 50,273
     - 7,688 of cells (sign-off), die 30,158

Records: :doc:`trial-g32`, :doc:`trial-g40`, :doc:`r1`, :doc:`r2`, :doc:`r4`,
:doc:`r5`, :doc:`r6`, :doc:`r7`, :doc:`r8`, :doc:`trial-pins`, :doc:`r9`, :doc:`trial-eco45`, :doc:`trial-vtswap`, :doc:`r10`, :doc:`r11`, :doc:`trial-ecofix`, :doc:`r12`, :doc:`r13`, :doc:`r14`, :doc:`r15`, :doc:`r16`, :doc:`r18`, :doc:`r21`, :doc:`r22`, :doc:`r23`, :doc:`trial-fence`, :doc:`r24`, :doc:`r25`, :doc:`r26`, :doc:`r27`, :doc:`trial-corner`, :doc:`r28`, :doc:`correlation-r28`, :doc:`r29`, :doc:`r32`, :doc:`r33`, :doc:`r35`.
