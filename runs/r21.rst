r21: clean run of record at commit 814d082
==========================================

Run r21 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit 814d082 in the workspace at the pinned 12 threads, on a new machine
with an empty build folder (12:05 to 16:44, 4 h 39 min with the own
checks). The flow is that of commit e822a9d, so r21 is the clean repeat of
run r20 (runs/r18.rst).

Result
------

- SIGNOFF PASS, 28 passed (not applicable: frozen, antenna, rebuilt,
  levels, faults, record). The figures are recorded in ``runs/signoff.csv``.
- setup +24.7 ps at SS, hold +9.4 ps at FF; clock slew 46.5 ps at TT, port
  skew 33.7 ps at SS; power 41.8 mW at TT; drop 0.96% VDD and 0.85% VSS;
  wire 465,796 um; cell area 7,521.2 um2; die 30,157.5 um2.
- scan shift, four-state, cells (48,116 placed, SLVT 13.0%) and floorplan
  pass; the stage margins pass (floorplan 391.9 ps against 470, placement
  -10.8 against 150, tree 20.1 against 60, global route 51.9 against 80).
- route correlation fails: 8 of 500 paths beyond 5%, mean -1.87%, mean of
  magnitudes 1.90%, worst +9.18% at the fill gate of group-table entry 23
  (five ECO flavour swaps, the one path of 500 with changed cells); the
  other seven are group-table entry 2 paths near -6.7%. ``make signoff``
  exits with status 2 on that check.

Against run r20
---------------

Global route is the same as r18's (555,439 um; +13.5 and hold -8.45 ps
before repair, +80.06 and +10.47 after, 11 delay cells), and the tree
inserted the same 1,661 delay cells. Detailed route took 7 passes and
45 min (r18: 5 passes, 37 min). The ECO, which routes the block again from
its guides, ended at +24.70 and hold +9.41 ps, as in r20, and every sign-off
figure above, the cell count, the correlation lines and the stage margins
equal r20's.

Against run r13
---------------

r13 is the sign-off that closure started from (runs/r13.rst); r13's
correlation figure is its old one, which compared different paths (RV-01).

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r21
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed, die-area goal included
   * - setup SS, hold FF
     - +0.19 ps (``req_valid`` to ``u_request_in.req_ready``), +1.65 ps
     - +24.7 ps, +9.4 ps
   * - clock slew TT, port skew SS
     - 44.8 ps, 41.9 ps
     - 46.5 ps, 33.7 ps
   * - power, drop VDD and VSS
     - 41.7 mW; 1.13%, 1.01%
     - 41.8 mW; 0.96%, 0.85%
   * - placed cells; tree's hold delay cells
     - 52,117; 5,581
     - 48,116; 1,661
   * - global-route wire
     - 537,901 um
     - 555,439 um
   * - route correlation
     - 50 of 500 beyond 5% (different paths)
     - 8 of 500 beyond 5% (same paths), mean -1.87%
   * - floorplan and global-route margins
     - short
     - pass (391.9 ps against 470, 51.9 against 80)

Tools
-----

signoff 1.6d; OpenROAD 26Q2 with OpenROAD-flow-scripts in /opt/orfs; Yosys
0.69 with read_slang; KLayout 0.30.8; Verilator 5.046; Icarus Verilog 13.0,
versions of signoff and openroad read with --version and -version on the run's machine, the others as the machine's probe lists them.

Views
-----

``make views-only`` wrote the hand-off views from r21's ``6_final.odb``
(15:45 to 16:40). ``make views-check`` (4 jobs) read them back and
**fails** on two of its 8 timing rows: the files, the database hash, both
SDCs, the LEF, both timing models and the GDS pass, and every row is within
0.001 ps of sign-off except setup at the fast corner, where the readback
reads 2.098 ps better than sign-off in both modes (func +312.090 against
+309.992 ps; tolerance 1 ps)::

    views-check: func   slow   setup     +24.701    +24.701     -0.000  pass
    views-check: func   slow   hold      +27.323    +27.323     +0.000  pass
    views-check: func   fast   setup    +309.992   +312.090     +2.098  FAIL
    views-check: func   fast   hold       +9.405     +9.405     +0.000  pass
    views-check: shift  fast   setup   +5663.992  +5666.090     +2.098  FAIL

Both readbacks and sign-off end the worst fast-corner setup path at
``u_request_in.req_ready$_DFF_P_/D`` from the port ``req_valid``. The
written SDC counts that port's budget from the register the slow corner
chose (``u_group_table.g_entry[26].list_tail[4]$_DFFE_PP_/CLK``, as in
sign-off's SS ``effective.sdc``), while sign-off's FF ``effective.sdc``
counts it from ``u_group_table.g_entry[28].page[15]$_DFFE_PP_/CLK``. The
2.1 ps is the difference of those two registers' clock arrival at FF (0.26
ps on run r13, which the 1 ps tolerance was set from). The fix, an SDC
written at each corner from that corner's reference register, is not made;
the miss stays listed. ``doc/integration.rst`` still
gives run r16's figures and was not brought to r21.
