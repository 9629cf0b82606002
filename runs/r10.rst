r10: clock leaves at their sinks, flavour swaps on the routed block
===================================================================

Run r10 takes run r9's placement (the frozen RTL, 164cb5c, with the walker and
fill pins spread along the notch's edges, 8657797) through the tree again and
on to GDS with ``make flow-do-4_1_cts flow-do-4_cts`` and then ``make final``,
all at 14 threads. The tree, global route and detailed route ran with the
files of commit 58f8d59, the ECO with those of c049d9f (``flow/eco.tcl`` and
``flow/vt_swap.tcl``); nothing in the flow has changed since.

What changed against r9, and why:

- ``flow/clock_relocate.tcl`` (from ``flow/post_cts.tcl``): each leaf clock
  buffer that stands more than 10 um from the centroid of its sinks moves
  there, out of the notch, before legalization. The tree builder's H-tree taps
  that fell in the notch had been legalized to its edges, up to 81 um from
  their sinks (r9: clock slew at TT up to 95.4 ps on 123 pins). In r10 it moved
  323 of 1,606 tree cells, 8,549 um in all.
- A placement keep-out 1.08 um wide before the edge cells on the notch's west
  edge (``flow/post_cts.tcl``): all three full routes of r9's netlist left one
  M2 line end 13 nm from that edge.
- ``SLEW_MARGIN = 15``: design repair works to 15% under the 0.32 ns limit.
- The tree's margin 60 ps and global route's 70 ps (``flow/setup/margins.tsv``,
  from r9's losses; r9 ran with 20 and 20).
- The ECO (``flow/eco.tcl``): flavour swaps first, for setup and for hold,
  which need no new route; the repair commands and a full route only for what
  the swaps leave; swaps again after that route.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r10
   * - tree and its repair (``4_1_cts``)
     - 36 minutes; +22.0 ps, hold +14.2 ps; 5,612 hold buffers
     - 33 minutes; +59.7 ps, hold +14.5 ps (setup repair 844 s at a 60 ps
       margin, 265 cells resized, 3 buffers; 5,579 hold buffers, 720 s)
   * - global route
     - no overflow; -38.7 ps before repair, +20.8 ps after (13 minutes)
     - no overflow (537,516 um); -17.9 ps and hold +2.2 ps before repair,
       +59.5 ps and hold +10.1 ps after (66 minutes: the setup repair at a 70 ps
       margin took 3,028 s, 395 cells resized, 22 buffers; 49 hold buffers)
   * - detailed route
     - 1 violation after 20 passes (45 minutes)
     - 0 violations after 13 passes (60 minutes): 29,023; 8,643; 7,229; 521;
       65; 47; 46; 45; 45; 3; 1; 1; 0
   * - routed block before the ECO (SS, extracted)
     - -38.5 ps (195 endpoints), hold -1.4 ps
     - +19.8 ps, hold +0.7 ps in the ECO's session; the flow's final report
       on it read +19.8 ps and hold -0.6 ps, with 10 slew violations
   * - placed cells (``make check-cells``, final database)
     - 52,051, SLVT 10.3%
     - 52,061 (+8.5% on the plan's 48,000), SLVT 11.0%

ECO
---

On the routed block the swaps had nothing to do for setup (+19.8 ps) and found
no cell to slow on the 5 hold endpoints within 5 ps (no combinational cell
on them with 30 ps of setup slack; the paths were not read further). The flow's own
slew and capacitance report read 24 violations, so ``repair_design`` ran (14
slew violations at the 15% margin, 11 buffers in 13 nets, 1 cell resized; 12
cells new, resized or moved), and the block was routed again from its guides
(51,840 nets): 29,427; 8,431; 7,688; 649; 81; 15; 12; 12; 0 violations, then
no antenna violation. On the new route: setup +13.1 ps, hold +0.15 ps; one
round of swaps took 16 cells to SLVT, to +30.0 ps; the flow's report still
read 15 slew and capacitance violations. The stage took 65 minutes, detailed
route shared the cores with a sign-off run.

Sign-off of the routed block before the ECO (r10pre)
-----------------------------------------------------

While the ECO ran, the routed block before it (``5_3_fillcell.odb``, copied
to a variant ``r10pre`` as its ``5_route.odb``) went through the flow's finish
and GDS steps and a sign-off run from a copy of the configuration whose
``[files]`` name that variant (``-j 4``, about 50 minutes, not recorded)::

    SIGNOFF FAIL r10pre (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

- slack: pass; setup func SS +19.8 ps (``u_fill_in.fill_compare[30]`` to the
  enable of ``u_group_table.g_entry[8].u_fill_gate``), hold +11.5 ps at SS and
  +0.7 ps at FF (``u_pending_buffer.link_tail[7]`` to a scan input);
- routing: pass, no router violation; DRC and LVS pass;
- clocks: clock slew at TT 68.2 ps on 2 of 9,399 pins
  (``u_miss_queue.g_ring[11].stored[43]``; r9: 95.4 ps on 123), port skew at
  SS 71.9 ps against 58.8 on 2 of 416 port registers
  (``u_pending_buffer.payload_word[17]`` at 0.3245 ns, mean 0.3964 ns);
- electrical: slew over 0.32 ns on 10 pins at SS (worst 0.340 ns,
  ``_44063_/B2``), 4 at TT and 23 at FF;
- power 41.7 mW, IR drop 1.20%; mutants 90% and 90%.

Sign-off
--------

``signoff run signoff/kittiwake_trq.toml -j 12 --record`` on r10's GDS (about
28 minutes)::

    SIGNOFF FAIL kittiwake_trq (not signed off): 23 passed; failed: routing, drc, lvs; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r9
     - r10
   * - slack
     - setup func SS -32.0 ps (137 endpoints)
     - pass: setup func SS +30.0 ps (``u_miss_queue.head[53]`` to
       ``u_miss_queue.g_ring[6].stored[3]``); hold +14.6 ps at SS, +0.15 ps at
       FF (``u_pending_buffer.link_tail[7]`` to a scan input), both modes
   * - routing
     - 1 router violation
     - 35,450 violations of the router's rules (Min_Area 21,618 on M2;
       Corner_Spacing 4,906 on M3 and 2,192 on M4; and others); sign-off notes
       that no wire has a patch
   * - drc
     - pass
     - 18,970 markers in 6 rules beyond a stock block's (V1.M2.EN.2 16,737,
       M3.S.6 1,853, M2.S.6 360, V1.S.3 15, M2.S.2 3, M4.S.2 2); 11 M2 wires
       of the database missing from the GDS
   * - lvs
     - pass
     - the same 11 missing M2 wires (``gds/wires``); the rest passes
   * - clocks
     - clock slew at TT 95.4 ps on 123 pins; port skew 70.4 ps on 2
     - clock slew at TT 68.9 ps on 2 of 9,399 pins
       (``u_miss_queue.g_ring[11].stored[43]``); port skew at SS 70.9 ps
       against 58.8 on 2 of 416 port registers
       (``u_pending_buffer.payload_word[17]`` at 0.3236 ns, mean 0.3945 ns)
   * - electrical
     - slew over on 8 pins at SS, 6 at TT, 42 at FF
     - slew over 0.32 ns on 4 pins at TT (0.3217 ns, ``_65738_/A2``) and 15
       at FF (0.340 ns), none at SS
   * - power, ir
     - 41.8 mW; 1.40% VDD, 1.64% VSS
     - 41.7 mW; drop 1.20%
   * - every other check
     - pass or not applicable
     - pass (mutants 90% and 90%, coverage, bench, gate-level simulation,
       equivalence among them) or not applicable

Why routing, DRC and LVS fail here and not before the ECO: the ECO's second
routing ended with no violation, but the ECO then extracted parasitics in the
same session for its last swaps and wrote the database after that.
``extract_parasitics`` drops the router's patch wires from the database in
memory, which the sign-off run's note names; the block before the ECO, whose
database was written by the router's own step, reads no violation (r10pre).
The GDS merge also joined 12 M2 paths with short-edged end segments at the
places where the 11 wires are missing (two of them compared). Commit after
this run: ``flow/extract.tcl`` extracts from a database on disk in a session of
its own, and the ECO reads the parasitics; that form ran on r9's routed block
through the swaps (the same 665 swaps as before) and was stopped there; it has
not run through a whole flow.

Own checks on r10's final database: ``make check-scan`` (8 chains of 1,174 to
1,175 flops shift), ``check-xprop`` (no X in 336 edges), ``check-cells``
(SLVT 11.0% of 52,061 placed cells) and ``check-floorplan`` pass;
``check-correlation`` fails on the floorplan's margin only: 0 of the 500 worst
endpoints beyond 5% between global-route and extracted path delay (mean
-1.25%, worst -4.37%; r9: 210 beyond), and the 200 worst endpoints lose
372.6 ps from the floorplan (margin 340), -23.9 ps from placement (150),
42.9 ps from the tree (60) and 47.8 ps from global route (70).
