r9: walker and fill pins spread, routed to one violation
=========================================================

Run r9 takes the frozen RTL (164cb5c) through the committed flow with the
walker and fill pins spread along the notch's two inner edges (commit 8657797).
Synthesis, floorplan, placement and the tree are those of the pin trial
(``runs/trial-pins.rst``, flow variant ``corner``: placement at 8 threads, the
tree at 3); the global-route step of commit 7aef5b3 (unchanged since) ran at 8
threads, detailed route with twenty passes at most (commit 62cf788) at 14, and
the ECO stage (``flow/eco.tcl`` as of its first working form, see below) at 11.
The results were then moved to the ``base`` variant for sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - r8
     - r9
   * - global route after the tree (SRAM clock buffers added)
     - 249 units of overflow
     - no overflow, 538,610 um
   * - setup, hold at global route before repair
     - -204.8 ps, -70.7 ps
     - -38.7 ps, -8.8 ps
   * - setup, hold at global route after repair and the incremental route
     - -120.7 ps, +8.7 ps
     - +20.8 ps, +10.1 ps (13 minutes for the whole step; setup repair 353 s)
   * - detailed route
     - 777 violations after 8 passes
     - 1 violation after 20 passes (45 minutes)
   * - flow's final report before the ECO (SS, extracted)
     - -179.2 ps
     - -38.5 ps, TNS -1,518.8 ps on 195 endpoints; hold -1.4 ps on 2
   * - placed cells (``make check-cells``)
     - 53,040
     - 52,051 (+8.4% on the plan's 48,000), SLVT 10.3%

Detailed route, pass by pass (violations):
29,456; 8,726; 7,520; 493; 51; 48; 48; 4; 4; then 1 in each of the last eleven
passes. The one left is an M2 line end 13 nm from the notch's west edge at
(102.59, 131.84), on a net that runs from a repair buffer west of the notch to
loads south of it, over the edge taps beside the notch.

ECO
---

The first form of ``flow/eco.tcl`` (extraction, setup repair to 10 ps, hold
repair to 5 ps, legalization of the changed cells only, the wires of the
changed nets destroyed, detailed route) stopped on the ``-bottom_routing_layer``
argument (DRT-0509). With that fixed, its detailed route started from the old
wires of every other net and read 1,020,732 violations in the first half of
its first pass; detailed route routes every net from its guide, so the old
wires stood in the way. The script now destroys the wires of every signal
net, keeps the guides and routes the whole block again. That form made run
r9:

- extraction: setup -38.51 ps (452 endpoints below the 10 ps margin), hold
  +2.25 ps;
- setup repair: 43 cells resized, 1 cloned, 1 pin swap, to +10.06 ps; hold
  repair: 13 buffers, to +5.11 ps; 52 cells new, resized or moved;
- detailed route of all 51,694 signal nets from their guides (49.6 minutes,
  11 threads): 29,347; 8,258; 7,488; 586; 131; 41; 34; 34; 3; then 1 in each
  of the last eleven passes. The one left is again an M2 line end beside the
  notch's west edge, now at (102.59, 120.91) on a clock net of the group
  table's entries;
- flow's final report: setup -32.0 ps, TNS -1,099.5 ps on 137 endpoints; hold
  met.

The second routing moved the worst endpoint (``u_miss_queue.g_ring[6].stored[3]``)
from +10 ps after the repair to -32 ps, so a 10 ps ECO margin does not survive
a full route. A second attempt (variant ``corner2``, from r9's first routed
database, with a 45 ps margin) stopped in setup repair on RSZ-0074: the
rebuffering move reads global routes, and on a routed block one net's route
reached one of its six pins. ``flow/eco.tcl`` now runs slew and capacitance
repair first and leaves buffering out of the setup repair; that form, run
again on ``corner2``, is recorded in ``runs/trial-eco45.rst`` (-19.0 ps on 4
endpoints in the finish report, no sign-off run).

Sign-off
--------

``signoff run signoff/kittiwake_trq.toml -j 5 --record`` on this GDS (about 38 minutes) ended::

    SIGNOFF FAIL kittiwake_trq (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r8
     - r9
   * - slack
     - setup SS -179 ps (3,093 endpoints), hold FF -1.4 ps (4)
     - setup func SS -32.0 ps (137 of 19,685 endpoints, 1.099 ns in all), from
       ``u_miss_queue.head[46]`` to ``u_miss_queue.g_ring[6].stored[3]``; every
       other mode and corner, and hold everywhere, met
   * - clocks
     - clock slew at TT 337 ps on 334 pins, port skew met (43.7 ps)
     - clock slew at TT 95.4 ps on 123 of 9,399 pins (limit 60,
       ``u_fill_in.fill_compare[94]``); port skew 70.4 ps at SS on 2 of 416
       port registers (limit 58.8)
   * - electrical
     - slew over on 135 pins at SS (worst 0.432 ns)
     - slew over the 0.32 ns limit on 8 pins at SS (worst 0.362 ns,
       ``_44063_/B1``), 6 at TT, 42 at FF, in both modes
   * - routing
     - 790 router violations
     - 1: M2 spacing of ``clknet_2_2_0_u_group_table.g_entry[0].alloc_clock``
       to the notch's obstruction at (102.594, 120.915)
   * - drc
     - 67 markers in 8 rules beyond a stock block's
     - pass: no marker beyond a stock block's on the 65 of 324 windows that the deck drew
   * - lvs
     - 16 shorts
     - pass
   * - power, ir
     - 42.2 mW, 1.40%
     - 41.8 mW; drop 1.40% on VDD (9.8 mV), 1.64% on VSS
   * - every other check
     - pass or not applicable
     - pass or not applicable (mutants 90% and 90%, coverage 100%)

The worst setup path, from sign-off's report (``timing/func/SS/setup.rpt``, ns)::

    u_miss_queue.head[46]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_SL)      0.3655 (launch clock)
    ...                                                              (27 cells: the group-table compare, then a BUFx24 pair to 27 ring loads)
    u_miss_queue.g_ring[6].stored[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1.4990 data arrival
    u_miss_queue.g_ring[6].stored[3]$_DFFE_PP_/CLK                   1.5034 (capture clock, 1.176 + 0.3274)
    clock uncertainty                                               -0.0350
    -0.0320 slack (VIOLATED)

The ring's gated clock arrives 38 ps before the head's, as in r8 (66 ps there),
and the paths that the ring's flops launch had more than 270 ps of slack in r8.
Delaying the ring's clock after the tree (insert_buffer on its root net, ahead
of the post-tree repair) is the next step for this path; it has not been tried.

DRC and LVS read FAIL only because ``signoff/pending`` still held their r8
rows, which the tool asks to remove once nothing fails under them; both rows
are now gone. Sign-off's slack equals the flow's final report (-32.0 ps, 137
endpoints).

Own checks on the same database: scan shift through all eight chains passes
(1,174 to 1,175 flops, 2,465 edges), the four-state simulation passes (336
edges), SLVT is 10.3% of 52,051 cells, and the floorplan check passes (no net
in the notch; density 43.2% west, 52.2% TLB band, 35.6% pending band, 35.8%
corner, 42.8% for the block). The correlation check fails: 210 of the 500
worst endpoints at global route are more than 5% off their extracted path
delay (mean -5.57%, worst -10.84% at ``u_miss_queue.g_ring[12].stored[63]``),
and the 200 worst endpoints lose 426.6 ps from the floorplan (margin 340),
38.1 ps from placement (150), 51.3 ps from the tree (20) and 66.5 ps from
global route (20).

The estimate at global route is low, not the layer values: the fit of the
layer table to r9's extraction (``flow/setup/fit_layer_rc.tcl``, written to a
scratch file and not committed) reads the committed table's net capacitance
6.6% above extraction on average (20.1% rms after a refit, 21.4% before), and
global route's wire length (538,610 um) is above detailed route's (447,672
um). The margin table now holds r9's losses for the tree (60 ps) and global
route (70 ps), so that the next run repairs to them; the floorplan row keeps
340 ps, since a larger floorplan repair also runs in the landing checks and its
time there has not been measured.

Reproduction from a clean checkout
----------------------------------

``make signoff NUM_CORES=4`` on a clean clone of commit 62cf788 (empty HOME)
ran synthesis, floorplan, placement (850 s) and the tree (1,170 s), and its
global-route step read the same figures as r9 (-38.66 and -8.79 ps before
repair, +20.76 and +10.14 ps after). Its detailed route read the same counts
as r9's in its first two passes (29,456 and 8,726) and was then stopped, to
give its cores to r9's ECO and sign-off.
