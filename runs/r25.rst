r25: release 1.1, clean run of record at commit c392b41
======================================================

Run r25 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit c392b41 at the pinned 12 threads, with an empty build folder, followed
by ``make views-only``, ``make views-check`` (4 jobs), ``make
views-check-case`` (4 jobs) and ``scripts/integration_figures.tcl``. It
started at 04:22 and sign-off ended at 06:52. Against release 1.0 it carries
the fanout and length limits of design repair, the tree's sink clusters and
leaf split, and the layer RC fitted on run r24 (runs/r24.rst). It is the run
of record of release 1.1.

Result
------

- SIGNOFF PASS, 28 passed (not applicable: frozen, antenna, rebuilt, levels,
  faults, and record, which ``--record`` writes to ``runs/signoff.csv``).
- setup +68.6 ps at SS, hold +7.9 ps at FF; clock slew 30.1 ps at TT, port
  skew 38.6 ps at SS; power 41.2 mW at TT; drop 1.16% at most; wire
  476,683 um; cell area 7,631.8 um2; die 30,157.5 um2; 49,875 placed cells.
- route correlation passes: 0 of 500 paths beyond 5%, mean +2.31%, mean of
  magnitudes 2.32%, worst +4.12% at ``u_miss_queue.head[71]``, one path with
  a changed cell. The stage margins pass: floorplan 355.9 ps against 470,
  placement -86.2 against 150, tree 6.0 against 60, global route 17.4
  against 80.
- views: ``make views-check`` passes with all eight slacks within 0.001 ps
  of sign-off; ``make views-check-case`` fails, a listed miss (Views below).

Error distribution of the 500 paths (percent, each bin up to the next whole
percent)::

    -2: 2   -1: 1   0: 21   +1: 106   +2: 317   +3: 50   +4: 3

Every path now lies within +4.1% and -2%, where r23's lay from -6.7% to
+9.2%. The estimate reads 2.3% slow on average, because the capacitance keeps
no scale and the global route's gcell-centred pins make short nets read high.

The committed table against r25's extraction (``flow/setup/grt_spef.tcl``
on r25's ``5_1_grt.odb``, ``flow/setup/fit_grt_rc.py --classes`` against
sign-off's ``SS.spef``), extracted over estimate, over 49,818 nets and 72,823
sinks::

    driver-to-sink R   all 1.043   fanout 1 0.962   2-4 0.980   5-16 1.059   (17-64: 47 clock nets 0.977)
                       span <10 1.027   10-25 1.058   25-50 1.047   50-100 1.036
                       M2 1.074  M3 1.044  M4 1.014  M5 0.980  M6 1.076  M7 1.004 (225 sinks)
    net C              all 0.899   span <10 0.681   10-25 0.918   25-50 0.980   50-100 1.007

The resistance ratio spreads by 10.2% across fanout classes (r23 with its own
table: 0.935 to 1.250, 33.7%).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r23
     - r25
   * - global placement's repair
     - 2,915 buffers in 777 nets
     - 4,183 buffers in 1,043 nets (736 fanout violations)
   * - tree
     - 1,661 delay cells; +61.5 ps, hold +14.9 ps
     - 94 leaf twins on 92 leaves; 736 delay cells; +50.1 ps, hold +15.0 ps
   * - global route
     - +13.5 and hold -8.5 ps before repair, +80.1 and +10.5 after;
       555,439 um
     - -2.0 and hold +1.8 ps before repair, +80.0 and +10.0 after;
       568,936 um; no overflow
   * - detailed route
     - no violation after 5 passes, 26.8 min
     - no violation after 5 passes, 29.1 min
   * - routed block (ECO's extraction)
     - +10.2 ps, hold +2.6 ps
     - +64.1 ps, hold +1.4 ps, one slew violation

ECO
---

.. list-table::
   :header-rows: 1

   * - kind
     - r23
     - r25
   * - port-skew buffers
     - 1
     - 5 (ring-clock leaves of the miss queue, port registers 45.5 to
       47.4 ps early at SS against the step's 45 ps)
   * - clock-pin twins
     - 27
     - none
   * - data-slew buffers
     - 7
     - 2 (``fill_compare[27]``)
   * - hold delay cells
     - 48
     - 37
   * - flavour swaps
     - 12 (5 to SLVT for setup)
     - 3, all to a slower flavour for hold
   * - cells changed on the 500 correlation paths
     - 5, on one path
     - 1, on one path

The seven new cells made the ECO route the whole block again, as before. The
ECO's port-skew limit of 45 ps sits under sign-off's 58.8 ps, and sign-off
read 38.6 ps of port skew after it.

Sign-off against r23
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r25
   * - setup SS, hold FF
     - +24.7, +9.4 ps
     - +68.6, +7.9 ps
   * - clock slew TT, port skew SS
     - 46.5, 33.7 ps
     - 30.1, 38.6 ps
   * - power, drop
     - 41.8 mW; 0.96%
     - 41.2 mW; 1.16%
   * - wire, cell area
     - 465,796 um; 7,521.2 um2
     - 476,683 um; 7,631.8 um2
   * - placed cells, SLVT
     - 48,116, 13.0%
     - 49,875 (+3.9% against the plan's 48,000), 13.5%
   * - route correlation
     - 8 of 500 beyond 5%, mean -1.87%
     - none, mean +2.31%
   * - largest stage loss (fp, place, cts, grt)
     - 391.9, -10.8, 20.1, 51.9 ps
     - 355.9, -86.2, 6.0, 17.4 ps

Own checks
----------

``make signoff`` ran the own checks on r25's final database. Scan shift (8
chains of 1,174 to 1,175 flops, 2,465 edges), four-state (no X in 336 edges),
cells (49,875 placed, +3.9% on the plan's 48,000, SLVT 13.5%) and floorplan
(54.54% of the L at the floorplan, 57.36% at the end) pass. Route correlation and the stage margins pass::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            +2.31%       2.32%       +4.12% 0         0         1             pass

``make check-correlation`` (OpenRCX on the final database) gave the same
lines as a session of its own with the ECO's extraction. It took about 18
minutes on r25, against 5 on r23; the cause was not looked into.

Views
-----

``make views-only`` wrote the views in 4 min 25 s. ``make views-check``
passed in 60 s at 4 jobs, with all eight slacks equal to sign-off's::

    views-check: func   slow   setup     +68.580    +68.580     -0.000  pass
    views-check: func   slow   hold      +22.562    +22.562     -0.000  pass
    views-check: func   fast   setup    +367.763   +367.763     +0.000  pass
    views-check: func   fast   hold       +7.913     +7.913     -0.000  pass
    views-check: shift  slow   setup   +5507.265  +5507.265     -0.000  pass
    views-check: shift  slow   hold      +22.562    +22.562     -0.000  pass
    views-check: shift  fast   setup   +5721.764  +5721.764     -0.001  pass
    views-check: shift  fast   hold       +7.913     +7.913     -0.000  pass

``make views-check-case`` failed. On the copy whose ``func`` SDCs take
``req_valid`` 60 ps late, the check failed at FF as required::

    views-check: func   fast   setup    +367.763   +308.435    -59.328  FAIL

but read the slow corner unchanged (+68.580 ps), so the target's slow-corner
line was not met. The ``req_valid`` path has more than 128.6 ps of setup
slack at SS on r25, and the case's 60 ps came from run r22, where that path
had 67.5 ps against the block's 24.7. It stays a listed miss of release 1.1;
the case is not changed after the release.

Not done
--------

The leaf split after the tree (``clock_split_leaves`` in
``flow/clock_relocate.tcl``) repeats about 20 lines of the ECO's twin step
(``eco_clock_slew`` in ``flow/eco_fixes.tcl``), and the project's duplicate
check lists the pair. The two were not merged, since the flow of the release
is not changed after it.

Tools
-----

signoff 1.6d; OpenROAD 26Q2 with OpenROAD-flow-scripts in /opt/orfs; Yosys
0.69 with read_slang; KLayout 0.30.8; Verilator 5.046; Icarus Verilog 13.0.
