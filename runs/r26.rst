r26: the mended miss path through sign-off, with router violations at the notch
==================================================================================

Run r26 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit 229bef8 (the RTL frozen there: per-bank tickets for the held slot, the
drain's kept slot against late hits, over-limit flags that do not wrap, and
the ECO's port-skew buffer from the clock-cell list) at the pinned 12
threads, with an empty build folder. It ran from 16:44 to 20:03. It ended
with SIGNOFF FAIL, and its database is the start of run r27.

Result
------

``SIGNOFF FAIL``, 25 passed, failed routing, lvs and slack::

    FAIL  slack   hold/func/SS: -0.052546 ns, fill_data[22] to u_fill_in.fill_compare[22]; 34 of 20117 endpoints miss
    FAIL  lvs     5 shorts: VSS to net12211, _01978_ to net14460 to net14655 to net18091, ...
    FAIL  routing rules/Short/M2: 2, rules/Short/M3: 4, rules/Short/M6: 1, Metal_Spacing M4 and M5, Lef58EolKeepOut M4

Setup +25.8 ps at SS, clock slew 42.2 ps at TT, port skew 43.7 ps at SS,
power 41.8 mW at TT, drop 1.14%, wire 509,194 um, cell area 7,912.4 um2,
51,943 placed cells, synthesis 45,505 cells (r25: 43,433). Bench, coverage,
mutants, gate-level simulation, equivalence, DRC, IR drop and the rest
passed. Of the project's checks, scan shift (8 chains of 1,201 to 1,202
flops), four-state and floorplan passed. Cells failed on 348 clock cells off
the clock-cell list, and route correlation on 3 of 500 paths.

Causes
------

Every router violation lies within 1 um of the notch's inner corner
(102.6, 112.86 um). The flow's route left 13 after twenty passes, and the
ECO's route of the whole block left 10 in the same place. The compare gates
of the group table stand densest there, and the ticket logic of the miss
queue added about 2,000 cells to synthesis.

The 348 clock cells are the tree builder's dummy loads (``clkload*``):
INVx2, INVx3 and CKINVDC inverters of every flavour hung on leaves to
balance them. The clock-cell list has none of these, and
``make check-cells`` now walks the whole clock network. Run r25's tree was
built by the same step and was not checked for them.

Hold at the fill port: sign-off counts the input budget from the mean clock
arrival of the finished tree (``u_response_arbiter.g_miss_slot[4].entry[52]``
at 358 ps at SS), while the ECO timed the constraints read before its
port-skew buffers (three BUFx4 on two leaves with port registers 53 to 70 ps
early) moved the tree. The ECO read hold +8.0 ps, and sign-off -52.5 ps on
``u_fill_in.fill_compare``, whose registers arrive at 424 ps.

Route correlation::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            +0.95%       1.14%       +6.58% 3         0         0             FAIL
    u_miss_queue.g_ticket[3].next[3]    1054.0   998.0  +5.60%
    u_miss_queue.head[16]                884.3   834.5  +5.97%
    u_miss_queue.head[7]                 884.8   830.1  +6.58%

The stage margins passed: floorplan 357.3 ps against 470, placement -62.0
against 150, tree 31.5 against 60, global route 51.7 against 80.

Fix tried
---------

Run r27 added a stage after the ECO (``flow/route_repair.tcl`` at commit
a426e01) that swapped the dummy loads to the list, repaired hold on the
constraints read again, moved the cells near the violations and routed the
block again. It cleared the router violations and made the timing far worse
(runs/r27.rst), so the stage was taken out again. None of the four faults
above is mended in the flow of this commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r26
   * - tree
     - +59.9 ps, hold +9.4 ps after repair (-68.7 ps before)
   * - global route
     - -162.3 ps and hold -42.0 before repair (the tickets' live maps),
       +46.3 and +10.0 after, in 2,684 s of setup repair; 608,639 um; no
       overflow
   * - detailed route
     - 13 violations after 20 passes, 46 min
   * - ECO
     - 7 cells (3 BUFx4 for port skew, 1 clock twin, 3 data-slew buffers),
       routed again: 10 violations after 20 passes; +25.8 ps, hold +8.0 ps
       on its extraction
