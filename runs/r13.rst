r13: the whole flow from an empty build folder, SIGNOFF PASS
============================================================

Run r13 is the whole flow with one command, ``make final NUM_CORES=14``, on
commit ed61050 in an empty ``build/`` folder on a new machine,
from synthesis to GDS, the ECO with its new cells included (3 h 32 min).
Then ``signoff run signoff/kittiwake_trq.toml -j 12 --record`` and the five
own checks ran on its final database, as ``make signoff`` runs them. The
placement is new: runs r10 to r12 used run r9's placement, made before the
slew margin of 15% and the tree's keep-out were set.

The sign-off command passes every check. Of the own checks, scan, four-state,
cells and floorplan pass, and the correlation check fails: 50 of the 500
endpoints are beyond 5%, and the global route's and the floorplan's margins
are short (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r10 (r9's placement)
     - r13
   * - synthesis
     - 
     - 43,442 cells, 13,063 um2 with the SRAMs
   * - placement
     - 
     - global placement 13 minutes; -3.9 ps, TNS -10.2 ps after detailed
       placement
   * - tree and its repair
     - 33 minutes; +59.7 ps, hold +14.5 ps; 5,579 hold buffers
     - 31 minutes; -38.7 ps before repair, +62.6 ps after (760 s, 332 cells
       resized, 4 buffers); hold +15.0 ps with 5,581 hold buffers (643 s)
   * - global route
     - no overflow; +59.5 ps, hold +10.1 ps after repair
     - no overflow (537,901 um); +4.5 ps and hold -13.4 ps before repair,
       +70.8 ps and hold +10.0 ps after (2,130 s, 463 cells resized, 1 buffer;
       21 hold buffers)
   * - detailed route
     - 0 violations after 13 passes (60 minutes)
     - 0 violations after 14 passes (42 minutes): 29,138; 8,473; 7,259; 487;
       16; 13; 13; 1 six times; 0
   * - routed block (ECO's session, slow and fast corners)
     - +19.8 ps, hold +0.7 ps; 24 slew and capacitance violations
     - +10.5 ps, hold -2.7 ps; 16 slew and capacitance violations

ECO (52 minutes)
----------------

- port skew: the 416 port registers came from -73.6 to +41.0 ps of the mean
  (387.4 ps) at the slow corner; the two early leaves of the pending buffer's
  write clock took two BUFx2 each, to -39.1 ps;
- clock-pin slew: 11 clock pins over 60 ps at the slow corner (worst 73.6 ps,
  ``u_group_table.g_entry[13].page[0]``); five twin leaf buffers, each at its
  group of 1 to 3 sinks;
- data slew: 9 BUFx6f in 6 nets (``net7757``, the open net of r11, took two);
- after those 18 cells and the swaps: setup +36.2 ps, hold -2.7 ps, no slew
  or capacitance violation; hold repaired to 12 ps with 89 hold buffers;
- 107 cells new, resized or moved, and 51,815 nets routed again: 29,170;
  8,192; 7,380; 475; 38; 24; 24; 1 six times; 0 violations; no antenna
  violation;
- on the new route: setup +1.1 ps, hold -3.3 ps; swaps took 2 cells to SLVT
  and 8 to a slower flavour: setup +11.7 ps, hold +1.65 ps.

No net is open at sign-off (routing and LVS), so the new cells' nets had
guides this time: commit ed61050 starts the incremental global route before
the new cells, where r12 started it after them.

Sign-off
--------

``signoff run signoff/kittiwake_trq.toml -j 12 --record`` on r13's GDS (22
minutes), with the clocks and electrical rows taken out of
``signoff/pending``::

    SIGNOFF PASS kittiwake_trq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r13
   * - slack
     - setup +30.0 ps; hold +0.15 ps at FF
     - pass: setup func SS +0.19 ps (``req_valid`` to
       ``u_request_in.req_ready``), TT +192.5 ps, FF +294.3 ps; hold +15.5 ps
       at SS, +11.6 ps at TT, +1.65 ps at FF (``u_age_matrix.ready[5]`` to the
       scan input of ``u_age_matrix.woken[0]``); both modes
   * - clocks
     - clock slew at TT 68.9 ps on 2 pins; port skew at SS 70.9 ps on 2 of
       416
     - pass: clock slew at TT 44.8 ps on 9,399 pins
       (``u_group_table.g_entry[23].asid[2]``); port skew 41.9 ps at SS
       (``u_fill_in.fill_compare[95]``, late), 29.5 at TT, 22.1 at FF,
       against 58.8 ps
   * - electrical
     - slew over on 4 pins at TT and 15 at FF
     - pass: worst slew 0.298 ns at FF (``_43913_/B``), capacitance 16.8 fF
       against 23.04
   * - routing, lvs
     - pass
     - pass: 0 violations, 0 shorts, 0 of 52,330 signal nets open
   * - drc
     - pass
     - pass (258 rules on 65 of the die's 324 windows, which the command
       draws; 53,946 markers in the 18 rules that stock blocks also break)
   * - power, ir
     - 41.7 mW; drop 1.20%
     - 41.7 mW at TT; drop 1.13% VDD, 1.01% VSS
   * - coverage, mutants
     - 100% and 100%; 90% and 90%
     - the same (27 of 30 and 18 of 20 mutants caught)
   * - every other check
     - pass or not applicable
     - pass or not applicable

The setup margin at sign-off is 0.19 ps, on the request valid input. Its path
has two HB4xp67 delay cells for hold (110 and 108 ps at the slow corner). One
came with the global route's hold repair and one with the ECO's (hold16005).
The ECO's own extraction read +11.7 ps on the same path.

Own checks
----------

On r13's final database: ``make check-scan`` (8 chains of 1,174 to 1,175
flops shift), ``check-xprop`` (no X in 336 edges), ``check-cells`` (SLVT
11.2% of 52,117 placed cells, +8.6% on the plan's 48,000) and
``check-floorplan`` (54.49% of the L at the floorplan, 58.53% at the end)
pass. ``check-correlation`` fails::

    endpoints mean error  mean |error| worst error beyond 5% other launch  result
    500            -2.09%       2.93%      -13.20% 50        497           FAIL
    stage      database              worst slack  largest loss   margin  result endpoint
    floorplan  2_floorplan.odb            -809.6         365.7    340.0  FAIL   u_miss_queue.g_ring[13].stored[12]$_DFFE_PP_/D
    place      3_place.odb                  -7.2         -21.8    150.0  pass   u_miss_queue.g_ring[6].stored[53]$_DFFE_PP_/D
    cts        4_cts.odb                    62.6          41.4     60.0  pass   u_miss_queue.g_ring[2].stored[38]$_DFFE_PP_/D
    grt        5_1_grt.odb                  70.8          73.6     70.0  FAIL   u_request_in.req_ready$_DFF_P_/D

r11, with r10's stages, had 0 of 500 beyond 5%. The check takes each
endpoint's worst path at global route and at the end, and here the ECO
changed those paths after global route. The worst miss (-13.2%) and the
global route's short margin are both on ``u_request_in.req_ready``, which the
ECO's hold buffer made 71 ps slower (469.2 to 540.6 ps). The other 49 have
their worst path at the end from five launching registers of the miss queue
and the group table (20 from ``u_miss_queue.head[46]``), where at global route
it came from another register. The clock arrivals of those registers after
the ECO's twin clock buffers were not read. Either reading counts the ECO's edits as
estimate error, but the figure is the one that the check defines, and it
stands as a miss in ``signoff/pending``.

The DRC deck ran on the 65 windows that the command drew, and no other
window was checked.

Hand-off views
--------------

``make views`` first wrote the hand-off views of r13's final database in 5
minutes, one corner a session, with one SDC written in func and the source
SDC copied for both modes. The slow session read setup +0.19 ps and hold
+15.53 ps, the fast one setup +294.27 ps and hold +1.65 ps, the figures of
sign-off.

After the run, ``make views-only`` wrote them again from the same database
(4 min 34 s) with an SDC for each mode, written by the tool, and
``make views-check`` read them back in fresh sessions (2 min 39 s at 2 jobs).
The LEF, both timing models and the netlist agree on the cell name and 360
ports, and the GDS has the one top cell, 172.368 x 174.960 um as the LEF::

    views-check: mode   corner check    sign-off   readback difference  result, in ps
    views-check: func   slow   setup      +0.188     +0.188     +0.000  pass
    views-check: func   slow   hold      +15.532    +15.532     -0.000  pass
    views-check: func   fast   setup    +294.268   +294.525     +0.257  pass
    views-check: func   fast   hold       +1.654     +1.654     -0.000  pass
    views-check: shift  slow   setup   +5354.189  +5354.189     -0.000  pass
    views-check: shift  slow   hold      +15.532    +15.532     -0.000  pass
    views-check: shift  fast   setup   +5648.269  +5648.526     +0.257  pass
    views-check: shift  fast   hold       +1.654     +1.654     -0.000  pass

The written SDC keeps the clock pin that ``at_mean_arrival`` chose for the
port budgets at the slow corner (``u_group_table.g_entry[8].ppage[23]``).
Sign-off picks another at the fast corner, so the ``req_valid`` path reads
0.26 ps more setup slack there.

The first shift session read the kit's SEQ files and wrote an SDC against
another clock pin (``u_age_matrix.older[317]``), with setup +5339.79 ps and
hold +29.13 ps against sign-off's +5354.19 and +15.53 ps. Each clock gate in
those files has the condition ``(ENA) + (!ENA * SE)`` on its falling clock
arc. With ``scan_en`` held at 1 the timer then disables the gate's rising arc
too, and no path to a register behind a gate was timed (``No paths found`` to
``u_group_table.g_entry[15].page[15]``, sign-off's worst hold endpoint). The
views and the readback now read copies without that condition
(``flow/views_libraries.tcl``), as sign-off does, and the shift figures are
sign-off's. Func is the same with either file.

``make views-check-case`` ran the check on a copy whose func SDC takes
``req_valid`` 15 ps late, and the check failed as it must::

    views-check: func   slow   setup      +0.188    -14.812    -15.000  FAIL
    views-check: func   fast   setup    +294.268   +279.525    -14.743  FAIL
    views-check: FAIL, 2 problems (tolerance 1.0 ps)

The timing models list the supply pins ``VDD`` and ``VSS`` as inputs without
arcs, which the check accepts by name against the LEF's supply pins. The GDS
was read for its top cell and size only, not checked against the layout.
