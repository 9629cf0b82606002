r16: the notch's via-less tracks blocked and the layer RC fitted on r14, the run of record
======================================================================================

Run r16 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit d887c07 at the pinned 12 threads, from synthesis to GDS with the ECO,
then the sign-off command and the own checks (5 h 10 min, of which about an
hour beside run r17). It carries two changes against run r14:

- before global route, ``flow/notch_tracks.tcl`` grows the M3 obstruction over
  the two tracks beside the notch's west edge (x = 102.537 and 102.573 um)
  where a VIA23 or VIA34 would break M2's or M4's spacing to the notch;
- the layer RC (``flow/setup/layer_rc.tcl``) is the fit on run r14's final
  database in place of the fit on run r7's.

The checkout stood in the project's workspace, so the lock item was judged
this time (it passes).

Cause and fix
-------------

In r14 both routes ended with one violation, an M2 spacing of a clock leaf
to the notch's obstruction at (102.594, 117.603) um. The leaf's M3 wire ran on
x = 102.573 um, the last track outside the west edge, where a wire keeps
M3's 18 nm from the obstruction, and took a VIA23 there whose M2 enclosure
reaches 14 nm past the via's centre, 13 nm from the obstruction. A VIA34 on
that track, or on the next one in (102.537 um), puts M4 closer than the 72 nm
that M4 keeps from a shape as wide as the notch. So a route could enter those
tracks beside the notch and not leave them there. r14's wires confirm the
spacings the router kept: no M4 to M7 shape came within 72 nm of the notch,
and M2 and M3 came to 18 nm. Three r14 nets had wires in the strip that is now
obstructed. On M2 and M4 to M7 the last legal track already takes its vias,
and along the south edge no such track exists, so only M3 is grown.

The r7 layer fit read r14's net capacitance +5.7% high against OpenRCX
(20.1% rms); the fit on r14 reads +3.6% (18.9% rms), mostly from M2
(0.2205 to 0.1931 fF/um). r14's correlation misses were all estimates above
extraction. Timing the worst of them through the same pins at global route
and at the end shows where the estimate is high: the high-fanout nets of
``u_drain.landing`` (20 loads, 40.6 against 32.1 fF) and its buffer
(10 loads, 36.6 against 30.2 fF), and on the request path the short local
nets (5.3 against 4.4 fF, 5.2 against 3.4 fF). The per-layer fit is on the
routed wires, so it lowers these estimates only by its M2 share; the global
router's longer estimate of short and many-pin nets stays.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r14
     - r16
   * - synthesis, floorplan
     - 43,442 cells; 1,112 cells resized at the floorplan's 470 ps margin
     - the same (the floorplan times without wires)
   * - global placement
     - 15 minutes
     - 15 minutes
   * - tree and its repair
     - +59.0 ps after repair; hold +14.9 ps with 1,668 delay cells
     - +57.2 ps after repair; hold +14.8 ps with 1,312 delay cells (17 min)
   * - global route
     - no overflow, 561,694 um; -27.0 ps and hold -22.4 ps before repair,
       +55.4 ps and hold -6.0 ps after (20 delay cells)
     - no overflow, 558,248 um; -20.8 ps and hold -2.8 ps before repair,
       +51.0 ps and hold +10.5 ps after (setup repair 3,733 s; 32 delay
       cells)
   * - detailed route
     - 1 violation after 20 passes
     - 0 violations after 8 passes (73 minutes, the first hour beside r17)
   * - routed block (ECO's extraction)
     - +27.3 ps, hold +2.7 ps; 28 slew and capacitance violations
     - +14.0 ps, hold -1.2 ps; 76 slew and capacitance violations

ECO
---

- port skew: the 416 port registers stood from -43.3 to +39.6 ps of the mean
  (397.1 ps) at the slow corner, and took no cell;
- clock-pin slew: nine twin leaf buffers, eight on group-table allocation
  clocks and one on a leaf of ``clk_core``'s register tree;
- data slew: 10 buffers in 10 nets;
- after those 19 cells: setup +21.1 ps, hold -8.0 ps, no slew or capacitance
  violation; four cells to a slower flavour for hold, then hold repaired
  with 35 delay cells;
- 54 cells new, resized or moved, and 47,718 nets routed again; the route
  ended with no violation;
- on the new route: setup +26.7 ps, hold +5.2 ps; no swap was needed.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/kittiwake_trq.toml -j 12 --record``
on r16's GDS (34 minutes)::

    PASS  routing      6 of 6 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 1280 s
    SIGNOFF PASS kittiwake_trq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - r16
   * - slack
     - setup +37.4 ps at SS; hold +9.1 ps at FF
     - pass: setup +26.7 ps at SS (``u_fill_in.fill_compare[46]`` to the
       fill gate of group-table entry 28), +216.2 at TT, +307.2 at FF
       (``req_valid`` to ``u_request_in.req_ready``); hold +18.5 ps at SS,
       +11.2 at TT, +5.2 at FF (a scan shift path in group-table entry 12)
   * - clocks
     - clock slew 47.3 ps; port skew 46.5 ps
     - pass: clock slew 50.2 ps at TT (limit 60); port skew 42.9 ps at SS
       (limit 58.8)
   * - routing
     - fail: one M2 spacing to the notch's obstruction
     - pass: no violation, short or open
   * - drc, lvs
     - pass
     - pass
   * - power, ir
     - 41.8 mW; drop 1.04% VDD, 0.88% VSS
     - 41.9 mW at TT; drop 0.88% VDD, 0.83% VSS
   * - cell area, wire
     - 7,527 um2; 470,598 um
     - 7,506 um2; 467,802 um; 47,943 placed cells
   * - goals
     - pass, die 30,157.5 um2
     - pass, die 30,157.5 um2 against 30,158
   * - lock
     - not applicable (checkout outside the workspace)
     - pass
   * - every other check
     - pass or not applicable
     - pass or not applicable (mutants 90% and 100%, the same three
       survivors)

Own checks
----------

``make signoff`` ran the own checks on r16's final database. Scan shift
(8 chains of 1,174 to 1,175 flops, 2,465 edges), four-state (no X in 336
edges), cells (47,943 placed cells, -0.1% on the plan's 48,000, SLVT 13.3%)
and floorplan (54.54% of the L at the floorplan, 56.87% at the end) pass.
Route correlation fails, so ``make signoff`` exits non-zero::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            -1.60%       1.74%       -6.04% 5         0         130           FAIL
    u_group_table.g_entry[29].page[17]$_DFFE_PP_/D                     979.3    1042.2   -6.04%  none
    u_group_table.g_entry[29].page[14]$_DFFE_PP_/D                     978.9    1041.5   -6.01%  none
    u_group_table.g_entry[29].asid[4]$_DFFE_PP_/D                      980.8    1042.8   -5.95%  none
    u_group_table.g_entry[25].page[19]$_DFFE_PP_/D                    1027.0    1089.2   -5.71%  none
    u_group_table.g_entry[27].u_fill_gate.u_cell/ENA                   835.2     881.3   -5.24%  none
    stage      database              worst slack  largest loss   margin  result endpoint
    floorplan  2_floorplan.odb            -809.6         410.2    470.0  pass   u_age_matrix.woken_over_limit$_SDFF_PP0_/D
    place      3_place.odb                  12.3           4.3    150.0  pass   u_miss_queue.g_ring[5].stored[60]$_DFFE_PP_/D
    cts        4_cts.odb                    43.2          30.0     60.0  pass   u_miss_queue.g_ring[5].stored[81]$_DFFE_PP_/D
    grt        5_1_grt.odb                  31.9          59.2     80.0  pass   u_group_table.g_entry[27].u_fill_gate.u_cell/ENA

The stage margins pass at every stage. The refit moved the whole error
distribution down: the median went from -0.73% (r14) to -1.47%, the 5th
percentile from -2.14% to -4.02% and the worst high error from +5.78% to
+4.83%. So r14's four high misses came in, and five paths whose estimate is
below extraction went out, four of them into group-table entries 29 and 25.
A lower mean does not narrow the spread (18.9% rms per net in the r14 fit).
The five new misses were not yet timed pin by pin as r14's were. 130 of the 500 paths carry a cell that the ECO
added or changed (its 19 buffers, its four flavour swaps and 35 delay cells);
their errors lie between -3.62% and +0.82%. This is the second attempt on the
correlation figure (r14's same-path check was the first), and it stays in
``signoff/pending``.

Hand-off views
--------------

``make views-only`` wrote r16's views from its final database, and
``make views-check`` read them back against r16's sign-off report::

    views-check: func   slow   setup     +26.696    +26.696     -0.000  pass
    views-check: func   slow   hold      +18.502    +18.502     +0.000  pass
    views-check: func   fast   setup    +307.150   +307.403     +0.253  pass
    views-check: func   fast   hold       +5.239     +5.239     +0.000  pass
    views-check: shift  slow   setup   +5411.037  +5411.037     +0.000  pass
    views-check: shift  slow   hold      +18.502    +18.502     +0.000  pass
    views-check: shift  fast   setup   +5661.152  +5661.404     +0.252  pass
    views-check: shift  fast   hold       +5.239     +5.239     +0.000  pass
    views-check: PASS, every view read back and 8 figures within 1.0 ps of sign-off

Run r17
-------

Run r17 was the same commit at the same thread count, started beside r16 as
its rerun. It was paused while r16 routed and stopped after its detailed
route's fifth pass, to give r16 the cores; its violation counts to then were
r16's (30,360, 8,421, 7,937, 583, 78). It has no sign-off figures.
