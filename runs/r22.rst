r22: clean make signoff at commit 9a2dd6b, with the views
==========================================================

Run r22 is ``make signoff`` on a clean checkout of commit 9a2dd6b at the
pinned 12 threads, with an empty build folder, followed by ``make
views-only``, ``make views-check`` (4 jobs), ``make views-check-case``
(4 jobs) and ``scripts/integration_figures.tcl`` (18:10 to 20:31). Commit
9a2dd6b has the flow of run r21 (commit 814d082) and writes the hand-off
views' SDC at each corner, so that each corner's port budgets count from its
own reference register. The record check compared the figures with run r21's
in ``runs/signoff.csv``.

Result
------

- SIGNOFF PASS, 29 passed, the record check among them (not applicable:
  frozen, antenna, rebuilt, levels, faults). ``make signoff`` took 2 h 15 min
  (r21: 4 h 39 min, with the views written alongside).
- Every figure of ``report.json`` equals run r21's: setup +24.701 ps at SS,
  hold +9.405 ps at FF, clock slew 46.5 ps, port skew 33.7 ps, 41.77 mW,
  drop 0.96% and 0.85%, wire 465,796 um, 48,116 placed cells. The final
  database's SHA-256 begins 02bb6f0fcab4. The layout picture is byte for
  byte that of r21.
- The tree inserted 1,661 hold delay cells (+61.46 ps, hold +14.93 ps);
  global route gave 555,439 um, +13.50 and hold -8.45 ps before repair and
  +80.06 and +10.47 ps after. Detailed route ended with no violation after
  5 passes in 24.6 min (r21: 7 passes in 45 min). The ECO, which routes the
  block again from its guides, ended at +24.70 and hold +9.41 ps as in r21.
- Scan shift, four-state, cells and floorplan pass; the stage margins pass
  (391.9, -10.8, 20.1 and 51.9 ps). Route correlation fails with r21's
  figures (8 of 500 beyond 5%, mean -1.87%, worst +9.18%), so ``make
  signoff`` exits non-zero.

Views
-----

``make views-only`` wrote the views in 3 min 21 s, an SDC for each mode and
corner among them. ``make views-check`` passed: every file, the database
hash, the four SDCs, the LEF, both timing models and the GDS, and all eight
slacks within 0.001 ps of sign-off (fast-corner setup +309.992 ps in
``func`` and +5,663.992 ps in ``shift``, where r21's views read 2.098 ps
better).

``make views-check-case`` failed as a target. Its copy took ``req_valid``
15 ps late in both ``func`` SDCs, and the check failed on it at the fast
corner (setup -15.000 ps off sign-off) but not at the slow corner: on r22
the ``req_valid`` path has 67.5 ps of setup slack at SS (sign-off's
``sta.tsv``) against the block's worst of 24.7 ps, so 15 ps leaves the worst
slack unchanged, and the target's line for the slow corner was not met.
Commit b3c1fa0 takes ``req_valid`` 60 ps late. Run from that commit's
``flow/flow.mk`` on r22's views, the target passes: the check fails with
``func`` setup -17.181 ps off sign-off at SS and -60.000 ps at FF.

``scripts/integration_figures.tcl`` stopped with exit status 1: it could
not read the correlation line of the fill gate that the ECO swapped (``0
added, 0 removed, 5 changed``), and so counted 7 listed paths against the
summary's 8. Commit b3c1fa0 reads that form; run from that commit on r22's
build, it exits 0.

The figures of r22 are the same as those of run r23, the clean run of
commit b3c1fa0 (runs/r23.rst).
