r28: the mended miss path signed off, release 1.2
=================================================

Run r28 is ``make signoff SIGNOFF_RECORD=--record`` at the pinned 12 threads
from an empty build folder. It started on a clean checkout of commit 4fc31d9
(22:18) and ran through the flow's detailed route, the ECO, the finish and
most of sign-off. Sign-off passed every check it had reported, and failed on
three pending rows (routing, lvs, hold) under which nothing failed any more.
Its timing audit (clocks, sdc, constrained, exceptions) had not ended, and
``make check-cells`` found five clock buffers off the clock-cell list. The
make was stopped there, and the checkout moved to commit 4a069fa, which
changes only the ECO (``flow/eco.tcl``, ``flow/eco_fixes.tcl``) and the
pending list. ``make signoff SIGNOFF_RECORD=--record`` there reran the ECO,
the finish, sign-off and every own check on the same build (01:39 to
02:52). The stages before the ECO are 4fc31d9's, whose flow inputs equal
4a069fa's. RTL is 229bef8's.

Result
------

``SIGNOFF PASS kittiwake_trq: 28 passed``; not applicable: frozen, antenna,
rebuilt, levels, faults, and record, which ``--record`` wrote to
``runs/signoff.csv``. Setup +40.8 ps at SS, hold +6.0 ps at FF (+19.9 ps at
SS), clock slew 42.6 ps at TT, port skew 55.4 ps at SS against 58.8, power
41.4 mW at TT, drop 1.49%, wire 499,288 um, cell area 7,830.2 um2, 51,343
placed cells, synthesis 45,505 cells. The own checks: scan shift (8 chains
of 1,201 to 1,202 flops), four-state (336 edges), cells (SLVT 13.3%, 1,545
clock buffers and inverters, all on the list), floorplan (55.52% of the L at
the floorplan, 58.13% at the end) pass. Route correlation fails::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            +3.64%       3.65%       +6.86% 171       0         0             FAIL

The stage margins pass (floorplan 365.2 ps lost against 470, placement
-68.2 against 150, tree 25.8 against 60, global route 5.2 against 80).

Causes and fixes
----------------

Each of the four misses of run r26 was mended at its cause in the flow:

- Router violations at the notch's inner corner. ``flow/floorplan.tcl`` cuts
  the rows within 3 um of the corner before the taps (24 rows), so no cell
  stands there (run trial-corner tried a placement blockage, which the
  detailed placer's check refused over the taps). The flow's route ended with
  no violation, and so did the ECO's route of the whole block.
- Dummy loads off the clock-cell list. The tree is built with
  ``-dont_use_dummy_load``; the tree stage's database has no ``clkload``
  cell.
- Hold at the fill port. Global route and the ECO now read the constraints
  again once their parasitics are in (``flow/port_budgets.tcl``), so the port
  budgets count from the register nearest the tree's mean arrival, as
  sign-off's do. On r26's ECO database this reads -52.6 ps where the ECO had
  read +8.0 and sign-off -52.5. In r28 the ECO read -60.96 ps after its edits
  and repaired hold to +6.0 ps, which sign-off reads too.
- Route correlation was not mended. Run r26 had 3 of 500 paths beyond 5%
  on the miss queue's ticket paths. In r28 the 500 worst paths at global
  route are mostly the miss queue's ring paths (``g_ring[*].stored``), and
  the estimate reads them 3.6% above extraction on average, 171 of them by
  more than 5%. No cell on them changed after global route. The cause was
  not found in this run; the layer RC table was last fitted on run r24.

One new miss came up and was mended in the ECO. Setup repair at global route
swaps flavours on critical paths, and it gave five buffers of the
``clk_core`` tree (``clkbuf_0_clk_core`` down one branch to
``delaybuf_29_clk_core``) their SLVT twin::

    FAIL check_cells: clkbuf_0_clk_core on the clock net clk_core is a BUFx8_ASAP7_75t_SL, not on the clock-cell list

The ECO now gives every clock cell off the list its twin from the list before
it times the block (``eco_clock_cells_to_list``), which keeps the layout. The
repair at global route still swaps them; keeping the tree out of that repair
needs a new global route, which this run did not make.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r26
     - r28
   * - tree (after repair)
     - +59.9 ps, hold +9.4 ps, 7 hold buffers
     - +37.9 ps, hold +13.0 ps, 397 hold buffers (1,746 endpoints short
       before), no dummy load
   * - global route, before repair
     - -162.3 ps, hold -42.0 ps
     - -7.3 ps, hold -0.1 ps (reference register read again)
   * - global route, after repair
     - +46.3 ps, hold +10.0 ps, 2,684 s of setup repair
     - +39.4 ps, hold +10.1 ps, 3,551 s of setup repair; 596,054 um, no
       overflow
   * - detailed route
     - 13 violations after 20 passes, 46 min
     - no violation, 20 min
   * - ECO
     - port skew: 3 BUFx4; routed again, 10 violations; +25.8 ps, hold +8.0
       ps on a stale reference
     - 5 clock cells to LVT, no port-skew buffer (port registers -41.8 to
       +46.3 ps), 4 clock twins, 2 data-slew buffers, hold repaired from
       -61.0 ps; routed again, no violation; +40.8 ps, hold +6.0 ps
   * - sign-off
     - SIGNOFF FAIL (routing, lvs, hold -52.5 ps)
     - SIGNOFF PASS, 28 checks

At commit 1ca8614, which adds this run's ``runs/signoff.csv``, ``signoff
run signoff/kittiwake_trq.toml`` on the same build gave ``SIGNOFF PASS
kittiwake_trq: 29 passed``, the record check included. ``make views-only``,
``make views-check`` (pass, every slack equal to sign-off's) and ``make
views-check-case`` (fails at FF only, as on r25) ran on this run's database;
their figures are in doc/integration.rst.
