r24: nets split by fanout and length, the layer RC fitted on that netlist
=======================================================================

Run r24 is the flow from synthesis to detailed route at commit ef451d4 with
the flow changes of commit 1d4949c in the work tree, except the leaf split
after the tree, at 6 threads to global route and 12 for detailed route. It
used the release 1.0 layer RC. It ran no ECO, finish or sign-off. Its purpose
was the fit of the layer RC on a netlist whose nets have at most 16 loads,
and the measurements behind design review rows RV-07 to RV-09.

Cause and fix
-------------

On run r23 the routed driver-to-sink resistance over the global-route
estimate's, both on per-micron values, was 1.19 on single-load nets, 1.28 at
5 to 16 loads, 1.42 at 17 to 64 and 1.57 above 64 (``flow/setup/fit_grt_rc.py
--classes`` on r23's ``5_1_grt.odb`` and sign-off's ``SS.spef``). By span the
ratio stayed within 1.23 to 1.31, and per micron every layer's resistance
agreed with extraction within 0.4%. The error is the shape of wide trees,
not the layers. The flow SDC now sets a fanout limit of 16 for the flow
alone, design repair also takes a 100 um wire limit at placement, after the
tree and at global route, and the table is fitted on the nets within those
limits.

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - buffers of global placement's repair
     - 2,915 in 777 nets
     - 4,081 in 1,018 nets (736 fanout violations)
   * - long wires split at placement (100 um)
     - none asked
     - 128 buffers in 119 nets
   * - tree and its repair
     - +61.5 ps, hold +14.9 ps, 1,661 delay cells
     - +60.4 ps, hold +15.0 ps, 1,576 delay cells
   * - global route, before and after repair
     - +13.5 and +80.1 ps; hold -8.5 and +10.5 ps; 555,439 um
     - +1.4 and +67.7 ps; hold +6.2 and +10.0 ps; 565,496 um; no overflow
   * - worst clock pin at global route, SS
     - 81.6 ps (59 pins over 55 ps)
     - 72.2 ps (20 pins over 55 ps)
   * - port registers against the mean, SS, global route
     - not measured
     - -38.3 to +31.4 ps
   * - detailed route
     - no violation after 5 passes, 26.8 min
     - no violation after 5 passes, 25.8 min
   * - placed cells at detailed route
     - 48,033
     - 49,612 (+3.3%)
   * - signal nets over 16 loads at global route
     - 963
     - none

Driver-to-sink resistance on r24's nets within the limits, extracted over
the estimate with r24's per-micron values (``flow/setup/fit_grt_rc.py
--per-layer --classes``)::

    by fanout     1 1.190   2-4 1.199   5-16 1.309   (17-64: 58 clock nets 1.155)
    by span (um)  <10 1.243   10-25 1.309   25-50 1.301   50-100 1.279
    by layer      M2 1.328  M3 1.300  M4 1.258  M5 1.172  M6 1.337  M7 1.128 (267 sinks)
    capacitance   <10 um 0.681   10-25 0.922   25-50 0.979   50-100 1.003

The resistance ratio across fanout and span classes spreads by 10.2%,
against 31% on r23. M2, M3, M4 and M6 agree within 5% and share x1.303, M5
keeps x1.172, and M7, with 267 sinks, keeps its per-micron value, as do M1,
M8 and M9, which carry no net. Capacitance keeps no scale: per micron it
agrees with extraction on nets of 25 um and more, and short nets read high
because the global route puts their pins at gcell centres. That table is
``flow/setup/layer_rc.tcl`` from commit c392b41.

The leaf split was tried on r24's ``4_cts.odb`` in a session of its own: 76
twin buffers on 75 leaves, the worst clock pin from 90.5 to 61.6 ps at SS
with placement parasitics, and the pins over 55 ps from 17 to one. In r24
itself the tree's leaves of group-table entry 12 still reached from x = 51 to
x = 160 um.

Correlation on the routed block
-------------------------------

``scripts/correlation.tcl`` on r24, with ``5_2_route.odb`` in place of the
final database and its OpenRCX extraction, so without an ECO:

.. list-table::
   :header-rows: 1

   * - table
     - mean, mean of magnitudes
     - range
     - beyond 5%
     - global-route loss
   * - release 1.0 (what r24 ran with)
     - -2.48%, 2.54%
     - -5.07% to +3.62%
     - 2 (group-table entry 12)
     - 58.7 ps
   * - fitted on r24, capacitance unscaled
     - +1.57%, 2.19%
     - -4.28% to +9.85%
     - 4 (+5.11% to +6.49% in entries 12, 14 and 30, +9.85% at
       ``u_pending_buffer.u_link_ram/ren_in``)
     - 36.2 ps
   * - fitted, capacitance x0.899 (the block-wide ratio)
     - -2.07%, 2.32%
     - -5.32% to +3.6%
     - 25 (entries 19 and 30)
     - not read

Each table picks its own 500 worst endpoints at global route, and r24's
global route was repaired with the release 1.0 table, so these are
predictions for a run that repairs with the new one. The unscaled
capacitance leaves the estimate pessimistic by 1.6% on average. The run of
record r25 was started with the fitted table before the last two rows were
read.

Not run: the ECO, the finish, sign-off and the own checks on r24.
