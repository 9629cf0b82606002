r35: the ECO routes only what it changes
========================================

Run r35 is ``make signoff SIGNOFF_RECORD=--record`` at commit aa2ade5 on a
clean checkout, at 12 threads, from an empty build folder (22:51 to
02:36, with trials of the ECO beside it until 00:30). Its RTL and its flow up to the routed block are run r33's
(runs/r33.rst), and every stage up to global route gave r33's figures
(global route after repair +60.32 / +10.28 ps, 331 cells resized, 4 hold
buffers). Only the ECO on the routed block is new (``flow/eco.tcl``,
``flow/eco_fixes.tcl``).

The ECO of run r33
------------------

In run r33 the ECO added 17 cells for port skew and slew. Any added cell
then routed the whole block again from its guides (50,868 nets, 66 minutes),
and that route took setup from +17.8 ps to -36.3 ps. The swaps after it put
18 cells on the worst paths to SLVT, four of r33's five route-correlation
misses run through those cells, and the route gave net ``fill_compare[6]``
160.8 um of wire behind its INVx1 driver, 0.4057 ns of slew at sign-off. The
port register ``u_group_table.g_entry[2].page[10]`` was already 67.2 ps
after the mean arrival before the ECO, which delayed early registers only.

The new ECO
-----------

- Only the nets whose pins changed, or that reach a new, resized or moved
  cell, lose their wires; the detailed route keeps every other wire and
  routes these from their guides. The block is extracted again, and another
  round of edits and route follows while sign-off's slew, capacitance,
  clock-slew or port-skew limit would fail (at most three rounds).
- A port register more than 55 ps after the mean loses the nearest buffer
  above it in the tree that drives a single pin. In r33's tree that is
  ``delaybuf_5_clk_core``, which the tree builder put ahead of entry 2's
  allocation clock gate for balance: 62 registers come 27.5 ps earlier.
- The weak driver of a net over the slew threshold gets a BUFx6f beside it,
  which takes every load, before the net is cut into groups.
- The ECO's detailed routes see the M3 obstruction that
  ``flow/notch_tracks.tcl`` grows over the two tracks beside the notch's west
  edge carried 0.1 um south of the inner corner, from (102.537, 112.760) to
  (102.600, 112.860) um. It is taken out again after the route.
- A route that ends with violations routes the nets they name again, at most
  twice. The swaps after the last route work to 5 ps of setup slack.

Trials on run r33's routed database
-----------------------------------

Each trial ran the ECO on r33's ``5_3_fillcell.odb`` at 12 threads, which is
also r35's, since the stages before it repeat exactly.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO
     - first route
     - after the ECO
   * - trial-eco-incr
     - 91ebdd9, with two buffers on a weak driver's net where one serves
     - 27 cells, 110 nets; 1,566 violations in the first pass, 1 left after
       19 passes (a VIA34 at (102.573, 112.812) whose M4 enclosure reached
       x = 102.601, 36 nm under the notch); setup +17.79 before, +1.87 ps
       after
     - a second round for one net between 288 and 320 ps, whose route left
       the same violation; setup +23.39 ps
   * - trial-eco-retry
     - f319542
     - 23 cells, 106 nets; 1 violation from the 8th pass on
     - stopped at the 9th pass, once the via had been read
   * - trial-eco-corner
     - aa2ade5 (run r35's)
     - 23 cells, 106 nets; 1,406 violations in the first pass, none after
       14 passes
     - one round; setup +2.48 ps after the route, +13.76 ps after 9 swaps;
       hold +7.75 ps; no slew or capacitance violation; port registers
       -37.4 to +51.8 ps about the mean; clock pins 53.4 ps at most at SS

The first route of trial-eco-incr lost 15.9 ps of setup, on a path from
``u_miss_queue.head[32]`` through a hold buffer that the ECO had put in
(``hold16724``, HB4xp67, 163.8 ps after the route) to
``u_group_table.walk_order[181]``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r33
     - r35
   * - tree stage, hold buffers; worst setup / hold (ps)
     - 1,595; +61.6 / +14.9
     - 1,595; +61.6 / +14.9
   * - global route after repair, setup / hold (ps)
     - +60.3 / +10.3, no overflow
     - +60.3 / +10.3, no overflow
   * - detailed route
     - 0 violations after 11 passes, 62 min
     - 0 violations after 14 passes, 67 min (30,267 in the first pass
       against r33's 30,424)
   * - ECO, on extraction before its edits, setup / hold (ps)
     - +4.5 / +4.3, no slew or capacitance violation
     - +1.2 / +4.7, one slew or capacitance violation
   * - ECO, edits
     - 17 cells added
     - 21 cells added or taken out (3 port-skew buffers, delaybuf_5 taken
       out, 17 data-slew buffers on 9 nets), 63 cells to SLVT, 26 hold
       buffers
   * - ECO's route
     - 50,868 nets, 0 violations after 13 passes, 66 min
     - 98 nets, 0 violations after 14 passes, 37 min
   * - ECO after its route, setup / hold (ps)
     - -36.3 / +8.5, then +17.8 / +8.5 after 18 swaps; 5 slew violations
     - +2.1 / +7.8, then +10.2 / +7.8 after 9 swaps; no slew or
       capacitance violation, port registers -34.9 to +51.5 ps about the
       mean, clock pins 53.4 ps at most at SS

Every stage up to global route gave r33's figures. The detailed route did
not: its first pass read 30,267 violations against r33's 30,424, so the ECO
met a slightly different block from the one of trial-eco-corner, with 2 cells
fewer and 8 nets fewer to route. The whole ECO took 51 minutes, against 83 in
r33.

Result
------

The run reached GDS, and the sign-off command passes::

    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  clocks       10 of 10 items passed, 1217 s
    SIGNOFF PASS kittiwake_trq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +10.2 ps at SS, hold +7.8 ps at FF and +26.0 ps at
SS, port skew 51.5 ps (limit 58.8), clock slew 35.2 ps at TT, power 40.8 mW
at TT, drop 0.93%, cell area 7,688.5 um2, wire 480,039 um, synthesis 45,012
cells. ``--record`` wrote ``runs/signoff.csv``. Of the own checks, scan shift
(8 chains of 1,192 to 1,193 flops), four-state (336 edges), cells (50,273
placed, 6,423 SLVT, 12.8%, 1,455 clock buffers and inverters on the list) and
floorplan (55.37% at the floorplan, 57.58% at the end) pass. Route
correlation fails, so ``make signoff`` exits with an error and the block is
not signed off.

Route correlation
-----------------

``make check-correlation`` on r35::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            -3.10%       3.22%       +9.48% 9         0         120           FAIL

    u_miss_queue.g_ring[11].stored[46]$_DFFE_PP_/D                     981.9    1045.3   -6.06%  none
    u_miss_queue.g_ring[2].stored[59]$_DFFE_PP_/D                      962.8    1016.8   -5.32%  none
    u_miss_queue.g_ring[12].stored[23]$_DFFE_PP_/D                     980.1    1034.6   -5.26%  none
    u_miss_queue.g_ring[2].stored[65]$_DFFE_PP_/D                      962.5    1015.4   -5.22%  none
    u_miss_queue.g_ring[11].stored[5]$_DFFE_PP_/D                      979.5    1032.1   -5.10%  0 added, 0 removed, 1 changed
    u_miss_queue.g_ring[12].stored[5]$_DFFE_PP_/D                      990.5    1043.1   -5.04%  none
    u_request_in.req_ready$_DFF_P_/D                                   472.4     447.5   +5.58%  none
    u_group_table.g_entry[27].entry_state[1]$_SDFFE_PP0P_/D            991.6     918.7   +7.94%  0 added, 0 removed, 5 changed
    u_group_table.g_entry[27].entry_state[2]$_SDFFE_PP0P_/D            995.5     909.4   +9.48%  0 added, 0 removed, 6 changed

    cts        4_cts.odb                    61.5          65.2     60.0  FAIL   u_miss_queue.g_ring[13].stored[50]$_DFFE_PP_/D

The errors fall into three groups. The flow's own route makes the miss
queue's ring paths slower than global route estimates them, by 3.1% on
average and by up to 6.1%, with no changed cell, and the same loss takes the
tree stage's margin over 60 ps. The two paths of entry 27 are faster than
estimated because the ECO took each of their cells to SLVT (63 cells before
its route, since setup read +1.2 ps on extraction). ``req_ready`` is faster
than estimated with no changed cell. In trial-eco-corner the same check
gave 4 of 500 (mean -1.26%, ``g_entry[27].entry_state[2]`` +11.11%,
``g_ring[7].stored[65]`` +5.67%, ``req_ready`` +5.26%).

Two measurements on r33's routed database (``5_3_fillcell.odb``, which is
r35's) with ``scripts/correlation.tcl``, each with that database as the
final one:

.. list-table::
   :header-rows: 1

   * - database
     - mean error
     - worst
     - beyond 5%
   * - the flow's detailed route, before any ECO
     - -2.88%
     - -5.36%
     - 3: ``g_ring[11].stored[46]`` -5.36%, ``g_ring[11].stored[5]`` -5.23%
       (extracted slower than estimated), ``req_ready`` +5.26%
   * - the same with the setup swaps of ``flow/vt_swap.tcl`` changed to one
       cell a path in each round (7 cells to SLVT, +4.53 to +16.40 ps)
     - -1.44%
     - +5.26%
     - 1: ``req_ready``

The ECO's swaps took every combinational cell of a path within 15 ps of a
setup miss to SLVT: 34 cells before its route and 9 after it in
trial-eco-corner. On ``g_entry[27].entry_state[2]`` that made the path 100 ps
faster than global route had timed it. With one cell a path in each round,
the same margin needs 7 cells, and only ``req_ready`` stays beyond 5%. That
path runs from ``req_data[1]`` through two hold buffers on short nets, where
the estimate's load is 10 to 40% above extraction (4.7 against 4.0 fF on
``hold15413``, 150.4 against 142.8 ps). The table's capacitance factor is
common to all spans (x0.9075), and on nets under 10 um extraction reads 0.69
of the estimate (flow/setup/layer_rc.tcl). Neither change has had a run.

Not done in this run: a refit of the layer RC on r35's extraction
(``flow/setup/fit_grt_rc.py``; on r33 it reads resistance x1.052 and
capacitance x0.991 against the present table), a run with the one-cell swaps,
and any run of ``make signoff`` at the release commit itself.
