r23: release 1.0, clean run of record at commit b3c1fa0
=======================================================

Run r23 is ``make signoff`` on a clean checkout of commit b3c1fa0 (release
1.0) at the pinned 12 threads, with an empty build folder, followed by
``make views-only``, ``make views-check`` (4 jobs), ``make views-check-case``
(4 jobs) and ``scripts/integration_figures.tcl`` (20:37 to 23:06; ``make signoff`` took 2 h 22 min). The record check
compared the figures with run r21's in ``runs/signoff.csv``. It is the run of
record: the README's targets table and ``doc/integration.rst`` give its
figures.

Result
------

- SIGNOFF PASS, 29 passed, the record check among them (not applicable:
  frozen, antenna, rebuilt, levels, faults).
- setup +24.701 ps at SS, hold +9.405 ps at FF, in both modes; clock slew
  46.5 ps at TT, port skew 33.7 ps at SS; power 41.8 mW at TT; drop 0.96%
  VDD and 0.85% VSS; wire 465,796 um; cell area 7,521.2 um2; die
  30,157.5 um2; 48,116 placed cells. Every figure of ``report.json`` equals
  runs r21's and r22's. The final database's SHA-256 begins
  02bb6f0fcab4, as r22's, and the layout picture (``runs/r23/layout.png``) is
  byte for byte r22's and r21's.
- The tree inserted 1,661 hold delay cells (+61.46 ps, hold +14.93 ps);
  global route gave 555,439 um, +80.06 and hold +10.47 ps after repair.
  Detailed route ended with no violation after 5
  passes in 26.8 min. The ECO ended at +24.70 and hold +9.41 ps.
- scan shift, four-state, cells (SLVT 13.0%) and floorplan pass; the stage
  margins pass (floorplan 391.9 ps against 470, placement -10.8 against 150,
  tree 20.1 against 60, global route 51.9 against 80).
- route correlation fails: 8 of 500 paths beyond 5%, mean -1.87%, mean of
  magnitudes 1.90%, worst +9.18% at the fill gate of group-table entry 23
  (five ECO flavour swaps, the one path of 500 with changed cells); the
  other seven end in group-table entry 2, -5.79% to -6.68%. ``make signoff``
  exits non-zero on that check. It is the open row of ``signoff/pending``.

Views
-----

``make views-only`` wrote the views in 3 min 19 s, with an SDC for each mode
and corner. ``make views-check`` passed in 43 s at 4 jobs: every file, the
database hash, the four SDCs, the LEF, both timing models and the GDS, and
all eight slacks within 0.001 ps of sign-off::

    views-check: func   slow   setup     +24.701    +24.701     -0.000  pass
    views-check: func   slow   hold      +27.323    +27.323     +0.000  pass
    views-check: func   fast   setup    +309.992   +309.992     -0.000  pass
    views-check: func   fast   hold       +9.405     +9.405     +0.000  pass
    views-check: shift  slow   setup   +5421.521  +5421.521     +0.000  pass
    views-check: shift  slow   hold      +27.323    +27.323     +0.000  pass
    views-check: shift  fast   setup   +5663.992  +5663.992     +0.000  pass
    views-check: shift  fast   hold       +9.405     +9.405     +0.000  pass

``make views-check-case`` passed: on the copy whose ``func`` SDCs take
``req_valid`` 60 ps late the check fails, with ``func`` setup -17.181 ps off
sign-off at SS and -60.000 ps at FF. ``scripts/integration_figures.tcl``
exited 0, and every figure it printed equals its figures on r22's build;
``doc/integration.rst`` gives them.

Layer RC against extraction
---------------------------

``flow/setup/grt_spef.tcl`` wrote the global-route estimate of r23's
``5_1_grt.odb`` with ``flow/setup/layer_rc.tcl``, and
``flow/setup/fit_grt_rc.py`` compared it with sign-off's ``SS.spef``, its
output table sent to a scratch file: over
47,773 nets and 75,258 sinks the extraction gives 1.0505 times the
estimate's driver-to-sink resistance and 0.9984 times its net capacitance
(the same on r22), so the estimate is 4.8% low in resistance and 0.2% high in
capacitance.

Tools
-----

signoff 1.6d; OpenROAD 26Q2 with OpenROAD-flow-scripts in /opt/orfs; Yosys
0.69 with read_slang; KLayout 0.30.8; Verilator 5.046; Icarus Verilog 13.0;
signoff and openroad read with --version and -version on the run's machine,
the others as the machine's probe lists them.
