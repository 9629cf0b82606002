r12: the ECO with new cells for port skew and slew; four new nets open
=====================================================================

Run r12 (flow variant ``r10d``) runs the ECO of commit 53fd71a on run r10's
routed block before its ECO (``5_3_fillcell.odb``, as r11 and trial-ecofix),
at 8 threads, then one more hold step on its output, the flow's finish and GDS
steps at 14 threads, and a sign-off run. It is not the state of record: four
of its new nets are open (below), and r11 stays the signed-off figure set in
``runs/signoff.csv``.

ECO (62 minutes)
----------------

- routed block: setup +19.83 ps, hold +0.67 ps; 24 slew and capacitance
  violations in the flow's report;
- new cells (``flow/eco_fixes.tcl``): port skew as in trial-ecofix (two
  leaves of the pending buffer's write clock, two BUFx2 each; port registers
  from -71.9 to -37.5 ps of the mean at the slow corner); 7 twin leaf buffers
  for clock-pin slew; 11 BUFx6f in 8 long nets, and ``scan_out_7_buffer`` from
  BUFx2 to BUFx6f (305.5 ps); 23 in all. After them: setup +19.83 ps, hold
  -11.77 ps, no slew or capacitance violation;
- 14 cells to SLVT; hold repaired to 12 ps (81 hold buffers); 104 cells new,
  resized or moved; the whole block routed again: 29,056; 8,350; 7,238; 578;
  23; 6; 6; 0 violations; no antenna violation;
- on the new route: setup +17.05 ps, hold -0.17 ps, no slew or capacitance
  violation; the swaps found nothing to change.

The hold miss was a scan path, ``u_group_table.g_entry[3].list_head[1]`` to
the scan input of ``g_entry[26].list_head[1]``, through a hold buffer that is
RVT already. A step run by hand on the ECO's database, with its parasitics
(``vt_swap_hold`` with registers allowed, as ``flow/eco.tcl`` now does after
its last route), took the launching flop from LVT to RVT: hold +5.67 ps,
setup unchanged at +17.05 ps. That database went through finish and GDS (12
minutes).

Sign-off
--------

``signoff run signoff/kittiwake_trq.toml -j 12 --record`` on r12's GDS, with
the electrical row taken out of ``signoff/pending`` (a first run of ``--only
clocks,electrical,slack`` on the variant had passed electrical and slack)::

    SIGNOFF FAIL kittiwake_trq (not signed off): 24 passed; failed: routing, lvs, parasitics; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r12
   * - slack
     - setup +30.0 ps; hold +0.15 ps at FF
     - pass: setup func SS +17.1 ps (``u_fill_in.fill_compare[30]`` to the
       enable of ``u_group_table.g_entry[8].u_fill_gate``); hold +18.9 ps at
       SS, +12.6 ps at TT, +5.7 ps at FF
   * - electrical
     - slew over on 4 pins at TT and 15 at FF
     - pass
   * - clocks, port skew
     - 70.9 ps at SS on 2 of 416 port registers
     - pass at every corner: 42.7 ps at SS (``u_fill_in.fill_compare[71]``,
       late), 31.1 at TT, 24.0 at FF, against 58.8
   * - clocks, clock-pin slew at TT
     - 68.9 ps on 2 of 9,399 pins
     - 72.9 ps on 1 of 9,399 pins (``u_group_table.g_entry[22].page[13]``)
   * - routing, lvs
     - pass
     - fail: 4 of 52,351 signal nets open (``eco_slew_1``, ``eco_slew_5``,
       ``eco_slew_8`` and ``eco_clock_twin_1``: a load on M1 does not reach
       the new buffer's output); no rule violation, no short
   * - parasitics
     - pass
     - fail: the same 4 nets have no or partial parasitics
   * - drc
     - pass
     - pass
   * - power
     - 41.7 mW
     - 41.7 mW
   * - every other check
     - pass or not applicable
     - pass or not applicable

The run was recorded (``--record``) into ``runs/signoff.csv`` and that file was
then put back to r11's figures, which stay the state of record.

Cause of the open nets: the ECO added its cells before the incremental global
route started, so the nets of those whose cells did not move in legalization
got no guide (4 of the 22 new nets in r12's routed database), and the detailed
route left them open while it counted no violation. ``flow/eco.tcl`` now starts
the incremental global route before the new cells; on r10's routed block all
22 new nets then had guides after ``global_route -end_incremental`` (a test of
that sequence, without the detailed route). That has not run through the ECO.

Clock-pin slew: before sign-off, the flow's extraction of r12's final database
read up to 85.0 ps at the slow corner on 7 clock pins
(``u_group_table.g_entry[22].page[13]``; r11's worst was 75.2 ps). The twin
of that leaf's buffer, at (103.5, 105.6) um, drives two sinks at (56.0, 115.3)
and (150.7, 94.5) um: the half of the sinks farthest from the buffer lay on
both arms of the L. ``flow/eco_fixes.tcl`` now splits a leaf's sinks in two by
place and gives the twin the group farther from the buffer; on r10's routed
block that put each twin at its sinks (the ring clock's twin at (101.6, 15.0)
um with 8 of its 9 sinks); it has not run through the ECO.

Own checks on r12's final database: ``make check-cells`` reads 52,153 placed
cells (+8.7% on the plan), SLVT 10.9%; the others were not run on it.
