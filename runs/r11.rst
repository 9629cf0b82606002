r11: the ECO keeps the router's patch wires
===========================================

Run r11 runs the ECO again on run r10's routed block before its ECO
(``5_3_fillcell.odb``; tree, global route and detailed route as in r10), with
the ECO's files of commit d2035cf: extraction in a session of its own
(``flow/extract.tcl``), so that the database the ECO writes keeps the router's
patch wires. It ran as flow variant ``r10b``, at 8 threads, then the flow's
finish and GDS steps, and was copied to ``base`` for sign-off. The ECO's
figures equal r10's, as its inputs and its steps do:

- on the routed block: setup +19.83 ps, hold +0.67 ps; the flow's slew and
  capacitance report read 24 violations, so ``repair_design`` ran and the whole
  block was routed again (12 cells new, resized or moved; 51,840 nets);
- detailed route: 0 violations;
- on the new route: +13.10 ps, hold +0.15 ps; 16 cells to SLVT, +29.99 ps; the
  flow's report still read 15 slew and capacitance violations;
- the ECO took 83 minutes, finish and GDS 12.

The GDS merge's log has no warning of joined paths (r10's had 12, on the
patch-less database).

Sign-off
--------

``signoff run signoff/kittiwake_trq.toml -j 7 --record`` on r11's GDS (30
minutes)::

    SIGNOFF OPEN kittiwake_trq (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r10
     - r11
   * - routing
     - 35,450 router-rule violations (no patch wires)
     - pass: 0 violations, 0 shorts, 0 of 52,259 nets open
   * - drc
     - 18,970 markers; 11 M2 wires missing from the GDS
     - pass (258 rules); no wire of the database missing
   * - lvs
     - the 11 missing M2 wires
     - pass: 0 shorts, 0 of 52,261 nets open
   * - slack
     - setup +30.0 ps; hold +0.15 ps at FF
     - pass: setup func SS +30.0 ps (``u_miss_queue.head[53]`` to
       ``u_miss_queue.g_ring[6].stored[3]``); hold +14.6 ps at SS, +10.1 ps at
       TT, +0.15 ps at FF
   * - clocks
     - clock slew at TT 68.9 ps on 2 pins; port skew at SS 70.9 ps on 2 of
       416
     - the same: clock slew at TT 68.9 ps against 60 on 2 of 9,399 pins
       (``u_miss_queue.g_ring[11].stored[43]``); port skew at SS 70.9 ps
       against 58.8 ps on 2 of 416 port registers
       (``u_pending_buffer.payload_word[17]`` at 0.3236 ns, mean 0.3945 ns);
       TT and FF port skew pass
   * - electrical
     - slew over on 4 pins at TT and 15 at FF
     - the same: 4 pins at TT (0.3217 ns, ``_65738_/A2``) and 15 at FF
       (0.340 ns), all loads of ``net7757`` (a BUFx24 that drives 56 loads
       along a 55 um column); none at SS; capacitance passes
   * - power, ir
     - 41.7 mW; drop 1.20%
     - 41.7 mW at TT; drop 1.20% VDD, 0.81% VSS
   * - every other check
     - pass or not applicable
     - pass (mutants 90% and 90%, coverage, bench, gate-level simulation,
       equivalence among them) or not applicable

Why the two open checks stay: the port registers that sign-off counts
include each scan chain's last flop, which drives its ``scan_out`` port;
``u_pending_buffer.payload_word[17]`` ends chain 6, and its clock leaf comes
72 ps before the mean at SS. The clock-slew pins sit on a leaf net that spans
49 um. ``net7757`` runs 55 um from its BUFx24, and design repair, which plans
on estimated wires, left it. ``flow/eco_fixes.tcl`` addresses all three; it ran
in ``trial-ecofix`` (``runs/trial-ecofix.rst``) and in run r12, not in r11.

Own checks on r11's final database (``make check-scan check-xprop check-cells
check-floorplan check-correlation``), with the same results as r10's: 8 chains
of 1,174 to 1,175 flops shift; no X in 336 edges; SLVT 11.0% of 52,061 placed
cells; the floorplan check passes; correlation: 0 of the 500 worst endpoints
beyond 5% between global-route and extracted path delay (mean -1.25%, worst
-4.37%), and the floorplan's margin fails (372.6 ps lost against 340), the
other stages' margins pass (-23.9, 42.9 and 47.8 ps against 150, 60 and 70).
