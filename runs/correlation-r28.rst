correlation-r28: route correlation of run r28 and the layer RC refitted on it
============================================================================

Run r28 failed the route correlation check with the layer RC table of commit
c392b41, which was fitted on run r24::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            +3.64%       3.65%       +6.86% 171       0         0             FAIL

No flow stage was run again for this record. Every figure below was measured
on r28's own databases (``5_1_grt.odb``, ``6_final.odb`` and the earlier
stages) and on the OpenRCX extraction that r28's check wrote
(``correlation/final.spef``).

Cause
-----

Every one of the 171 endpoints beyond 5% is a ``u_miss_queue.g_ring[*].stored``
pin launched from ``u_miss_queue.g_ticket[*].live``. On these paths the
estimate is 6.0% (50 ps) above extraction on average. The 269 paths from
``u_group_table.g_entry[*].entry_state`` read 2.1% (18 ps) high, and none of
them is beyond 5%.

The worst path (``g_ticket[2].live[7]`` to ``g_ring[2].stored[72]``) was timed
pin by pin on both databases. Its data path reads 891.8 ps at global route
against 834.6 ps extracted. Three stages carry 25.7 ps of that difference:

.. list-table::
   :header-rows: 1

   * - stage
     - load at global route, extracted (fF)
     - input slew (ps)
     - delay at global route, extracted (ps)
   * - ``_59459_`` (NAND3x1) into ``_29699_``
     - 2.48, 1.61
     - 35.1, 33.2
     - 45.6, 39.0
   * - ``place13020`` (BUFx2) into ``net13018``
     - 13.59, 9.07
     - 55.8, 43.6
     - 46.8, 37.9
   * - ``_59506_`` (AO221x1)
     - 4.67, 4.43
     - 80.1, 54.9
     - 69.4, 59.4

The other 17 stages add 0.5 to 7 ps each, and every difference comes from net
capacitance. ``net13018`` runs 74 um from (146, 37) to (104, 69), across the
payload SRAMs and way 3 of the TLB. Its guides and its detailed route agree
layer by layer (M3 17.7 um, M4 8.5 um, M5 15.4 um in the route against
14.3 um in the guides, M6 33.6 um), and its driver-to-sink resistance agrees
too (1.96 against 1.94 kohm). Its capacitance reads 13.07 fF in the estimate
against 8.55 fF extracted. The nets of the path that are shorter than 10 um
read 30% high, as they do across the block.

Over all 500 paths, the estimate's net capacitance is set against extraction
below (fF per path, as the check's 500 endpoints were chosen with the old
table):

.. list-table::
   :header-rows: 1

   * - nets on the path
     - ``g_ticket.live`` paths
     - other paths
   * - shorter than 10 um
     - 10.73 against 7.68
     - 10.09 against 6.70
   * - longer, with guide over a macro
     - 65.13 against 55.89
     - 28.15 against 26.74
   * - longer, off the macros
     - 7.18 against 5.53
     - 49.18 against 46.94

A least-squares fit of net capacitance on guide length, split by layer and by
whether the guide lies over a macro, gives 0.134 fF/um extracted for M6 over
the macros where the estimate carries 0.164 fF/um (5,950 nets with 25 um of
guide or more). The macros block M1 to M4, so wire above them has few
neighbours. The short nets cost every path about the same, and the ticket
paths differ by their long nets across the macro columns on the east side.

The fit of run r24 misjudges this because it scaled resistance alone and left
capacitance per micron unscaled. Its scope was not at fault. On r28 every
signal net has at most 16 loads and only 40 span more than 100 um. The
per-micron values fitted again on r28 (``flow/setup/fit_layer_rc.tcl`` on
``6_final.odb``) are within 5% of r24's for every layer, and the
driver-to-sink resistance against the old table is x1.05 overall. Refitting
with the same procedure gives nearly the same table, which fails by a little
more (see the table below).

Fix
---

``flow/setup/fit_grt_rc.py --per-layer`` takes ``--capacitance layer`` or
``--capacitance common``. The first scales each layer's capacitance by the
net capacitance ratio of the nets counted for that layer, grouped by the
rule used for resistance. The second scales every layer and the ``-signal``
wire capacitance by the ratio of all nets within the limits. The new
``flow/setup/layer_rc.tcl`` is fitted on r28 with ``--capacitance common``,
which gives x0.9075 on 51,805 nets. Resistance keeps its per-layer factors
(x1.3086 on M2, M3, M4 and M6, x1.1659 on M5).

Capacitance by layer also passes on r28, and it was not kept. By the layer
of most guide length, nets of 25 um or more read between 0.97 and 1.01 on
every layer. The ratios by layer over all nets (M2 0.777, M3 to M5 0.936 in
common, M6 1.016) follow the share of short nets in each layer. They raise
M6, where the wire over the macros reads low, and leave the worst path at
+4.79%.

Commands, with the table that r28 used (``flow/setup/layer_rc.tcl`` of
commit c392b41) copied as ``layer_rc_r24.tcl``::

    ROUTED_ODB=.../6_final.odb RUN=runs/r28 LAYER_RC=layer_rc_r24.tcl \
      LAYER_RC_OUT=layer_rc_r28_per_micron.tcl openroad -no_init -exit flow/setup/fit_layer_rc.tcl
    GRT_ODB=.../5_1_grt.odb LAYER_RC=layer_rc_r28_per_micron.tcl SPEF_OUT=est_r28pm.spef \
      GEOMETRY_OUT=geometry_r28pm.tsv openroad -no_init -exit flow/setup/grt_spef.tcl
    python3 flow/setup/fit_grt_rc.py --estimate est_r28pm.spef --extracted .../correlation/final.spef \
      --geometry geometry_r28pm.tsv --layer-rc layer_rc_r28_per_micron.tcl --run runs/r28 \
      --per-layer --capacitance common --limit-fanout 16 --limit-span 100

Result
------

``scripts/correlation.tcl`` on r28's databases with each table, reading r28's
extraction in place of a new one (``CORRELATION_SPEF``):

.. list-table::
   :header-rows: 1

   * - table
     - beyond 5%
     - mean, mean of magnitudes
     - range
     - largest loss: place, tree, global route (ps)
   * - fitted on r24 (what r28 used)
     - 171
     - +3.64%, 3.65%
     - -0.54% to +6.86%
     - -68.2, 25.8, 5.2
   * - fitted on r28, resistance only
     - 193
     - +3.86%, 3.86%
     - -0.38% to +7.02%
     - -72.8, 22.3, 3.6
   * - fitted on r28, capacitance x0.907 (trial)
     - 0
     - +1.21%, 1.55%
     - -3.07% to +4.40%
     - -44.1, 46.9, 31.4
   * - fitted on r28, capacitance by layer
     - 0
     - +1.91%, 2.17%
     - -2.68% to +4.79%
     - -53.6, 39.7, 29.1
   * - committed table, capacitance x0.9075
     - 0
     - +1.22%, 1.55%
     - -3.05% to +4.41%
     - -44.3, 46.8, 31.3

With the committed table the check reads::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            +1.22%       1.55%       +4.41% 0         0         0             pass
    grt        5_1_grt.odb                  66.0          31.3     80.0  pass   u_miss_queue.head[45]$_DFFE_PP_/D

The 166 ``g_ticket.live`` paths among its 500 read +3.61% on average, and the
other 334 read +0.04%. The worst endpoint is still
``u_miss_queue.g_ring[2].stored[72]``.

The floorplan stage loses 365.2 ps against its 470 ps margin with every
table, since it has no wires. With the new table, the estimate at global
route is less pessimistic, so the slack that the tree and global-route
stages lose by sign-off grows. Both stay within their margins (60 and 80 ps)
on r28, the tree stage by 13 ps.

Not checked
-----------

The new table also sets the wire RC for placement and the estimates that
repair works to, so the next layout will differ from r28. These figures
predict that run and do not replace it. The stage margins were not derived
again. The over-macro capacitance is averaged into one factor rather than
modelled, so a layout whose worst paths run on long wire in the standard-cell
area will see its estimate read a few percent low; run r24's paths were of
that kind, and a block-wide factor of 0.899 left 25 of them at about -5.3%
there. Only the slow corner and mode ``func`` were measured, as the check
does. Sign-off was not run.
