r7: the taller box, to GDS
==========================

Run r7 takes the RTL of commit 164cb5c in the outline of commit c68f2f9
(183.168 x 164.97 um, TLB channels of 18.9 um, no non-default rule on the
root clock nets, global route ending with overflow allowed) from synthesis to GDS at 6 threads up to the tree and 8
after, in ``build/runs/r7``, then moved to ``build/flow`` for sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - r6 (box 194.994 x 154.98)
     - r7 (box 183.168 x 164.97)
   * - WNS, TNS at detailed placement, flow report (ideal clocks)
     - -127.6 ps, -244,148 ps
     - -57.5 ps, -13,512 ps
   * - setup endpoints below the 20 ps margin right after the tree
     - 3,194
     - 2,233
   * - post-tree setup repair
     - 1,092 s, 254 cells resized
     - 392 s, 48 cells resized
   * - hold buffers of the post-tree repair
     - 4,851
     - 5,454
   * - after the post-tree repair (flow mode, placement parasitics)
     - +21.7 ps setup, +13.8 ps hold
     - +20.6 ps setup, +15.0 ps hold
   * - placed cells after the tree, taps excluded
     - 
     - 52,088 (10.0% SLVT)
   * - global route overflow
     - about 6,000 after 60 passes, not converged
     - 733 after 15 passes (H 14, V 11 at most)

With the strip under the notch's corner widened from 16.4 to about 23 um the
overflow left after 5, 10 and 15 passes was 1,676, 901 and 705, against about
15,000 in r6. About 320 of what remains lies in gcells that hold walker and fill
pins. The routing grid's gcells are 0.57 um and the notch edges fall inside
them, so such a gcell is blocked across the edge in one direction and reads
no capacity there (``capacity:0``); the global route's ``-grid_origin`` did not
move the grid (same report with 0 0 and 450 30). Detailed routing reaches
those pins from outside the notch, so global route now ends with overflow
allowed (commit c68f2f9).

The repair after global route was left out: with overflow left, its first
incremental route had not ended after 15 minutes. With that repair skipped, the
flow's step still ran its incremental route after power recovery, and then
stopped at ``estimate_parasitics -global_routing`` with ``EST-0005`` (no routes).
Global route therefore runs as the project's own step (``flow/global_route.tcl``),
which routes once, and the run went on from there to detailed route, capped at
20 passes. The first pass took 18 minutes at 8 threads and left 29,412
violations, and the second started from 35,656, so the cap would not have
ended the route within the time left. The route was started again with
``DETAILED_ROUTE_END_ITERATION=1`` on the command line (the committed flow keeps
20), so that this run reaches a GDS, however dirty, for a full sign-off run.

At global route the flow's estimate reads -683.3 ps of setup and -178.8 ps of
hold. The worst path shows where: global-route parasitics put 268.7 ps on one
leaf net of the register tree and 324.9 ps on a 50-load data net, both in the
congested region, so the tree met at placement is skewed by the detours::

    clkbuf_4_15__f_clk_core_regs/Y    452.7
    clkbuf_leaf_9_clk_core_regs/Y     721.5   (268.7 on the net)
    ...
    place6942/Y (BUFx24_ASAP7_75t_L)  2163.4  (324.9 on the net)
    -683.3   slack (VIOLATED)

The floorplan check of CI failed on this outline: with 18.9 um TLB channels
the band starts 15.5 um from the west edge, and the west band's rows are
13.5 um long, under the 14 um that the floorplan rule asks for::

    FAIL row ROW_0_1 at 0.000 0.270 is 13.500 um long
    check_floorplan: 319 failures

The committed flow now uses 18.63 um channels, which gives 14.04 um rows (the
check passes on that floorplan), so the database of this run is 0.54 um off
the committed macro placement in the TLB band, and its own floorplan check
fails on those rows.

Sign-off
--------

``signoff run signoff/kittiwake_trq.toml`` on this GDS (12 threads, 16.5
minutes) ended::

    SIGNOFF FAIL kittiwake_trq (not signed off): 21 passed; failed: structure, routing, drc, lvs, slack, ...

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings
     - pass (mutants 90% and 90%; equivalence and the RTL match with ``scan_en`` at 0)
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
   * - power, ir
     - pass: 42.1 mW on the workload (29.2 mW of it the SRAMs' stated figures), 1.02% static drop (7.1 mV)
   * - structure
     - fail: rsp_data[70] and rsp_data[71] constant; they are the reserved response bits, now listed under ``[[allow]]``, and ``--only structure`` passes with that
   * - slack
     - fail: setup func SS -759 ps (5,554 of 19,685 endpoints), hold FF -181 ps (584)
   * - clocks
     - fail: clock slew up to 443 ps at TT, port-register skew up to 241 ps
   * - electrical
     - fail: slew on 1,151 pins at SS (worst 0.828 ns)
   * - routing
     - fail: 11,916 router violations
   * - drc
     - fail: 633 markers in 15 rules that stock blocks do not break
   * - lvs
     - fail: 310 shorts
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable, as the tool states
   * - record
     - 17 figures written to ``runs/signoff.csv``

The worst setup path has the same endpoints as the worst one at global route,
from a group-table state flop to another entry's page register through the
compare. At global route its launch clock came about 270 ps late through one
detoured leaf net; the sign-off path report itself was not read in detail. The routing,
DRC and LVS markers lie around the notch's inner corner, where the overflow
was. The project's own checks on the same run: scan shift through all eight
chains passes on the final netlist, the four-state simulation passes, SLVT is
10.0% of 52,088 cells, the floorplan check fails (the west rows, 21 nets with
shapes in the notch), and correlation fails (137 of 500 endpoints beyond 5%,
mean -4.4%, and no stage margin covers its loss). The layer RC was fitted on
this database and committed (``flow/setup/layer_rc.tcl``). The hand-off views
(``make views``) were not run.

The cause to work on next is the congestion at the notch's inner corner: the
group table is placed on both sides of the corner and the miss-queue ring in
the channels on both sides of the TLB SRAM under it, so their buses cross the
strip between the SRAM and the notch. The picture is ``r7/layout.png``.
