Kittiwake-TRQ integration
=========================

``kittiwake_trq`` is delivered as one flat hard block on ASAP7: an L-shaped
outline with the page-table walker's notch at its northeast corner, one clock
(``clk_core``, 850 MHz in function, 100 MHz in scan shift), a synchronous
active-low reset, eight scan chains and one supply pair on an M8 and M9 mesh.
Signals use M1 to M7. What the ports do is given in :doc:`interface`, and the
internal structure in :doc:`specification`.

The run of record is now run r16, on which the sign-off command gives
SIGNOFF PASS and the project's route-correlation check fails on 5 of 500 paths
(runs/r16.rst). The tables below were written from run r14 and have not yet
been brought to r16; each figure names its run, and r16's sign-off figures
(setup +26.7 ps at SS, hold +5.2 ps at FF, clock slew 50.2 ps, port skew
42.9 ps, 41.9 mW, drop 0.88% VDD and 0.83% VSS) and its view readback are in
runs/r16.rst. The timing model table is still that of run r13. Run r16 adds
one obstruction inside the L: M3 from x = 102.537 to 102.600 um along the
notch's west edge (``flow/notch_tracks.tcl``), which the abstract's
obstructions already cover. Coordinates are in um from the die
origin at the southwest corner, and times are in ps.

Outline
-------

The outline is set by ``flow/config.mk`` and ``flow/outline.tcl``. The notch
edges are snapped to a 5.13 um grid, so the notch takes 40.5% of the width
and 35.5% of the height. It holds no rows, cells, wires or supply grid,
because the floorplan puts a placement blockage and routing obstructions on
M1 to M9 over it (``flow/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - item
     - coordinates
     - run
   * - die (bounding box)
     - (0, 0) to (172.368, 174.96), 30,158 um2
     - r14, ``6_final.odb``
   * - core
     - (0, 0.27) to (172.368, 174.69), one row inside the south and north
       edges
     - r14
   * - notch
     - (102.6, 112.86) to (172.368, 174.96), 69.768 x 62.1
     - r14
   * - notch inner corner
     - (102.6, 112.86)
     - r14
   * - L (die less notch)
     - 25,825 um2
     - r14
   * - placement keep-out beside the notch's west edge
     - (101.412, 112.86) to (102.492, 174.96)
     - r14
   * - rows under the notch
     - end at y = 111.78, 1.08 um below the notch
     - r14

The four ``fakeram_256x128`` stand on the south edge and the five
``fakeregfile_128x64`` along the south and east edges under the notch. The
walker is expected to sit in the notch, with its walk pins facing the notch's
west edge and its fill pins facing the south edge.

Pins
----

Every signal pin is a 0.024 x 0.24 um rectangle that reaches 0.24 um into the
die from its edge, on M4 along a vertical edge and on M5 along a horizontal
one (``flow/pins.tcl``). Pins are on the track grid (0.012 um offset, 0.048 um
pitch) and ten tracks apart, so neighbouring pins are 0.48 um apart. Within a
group the order is valid, then ready, enable or credit, then data from bit 0
upward, from south to north on a vertical edge and from west to east on a
horizontal one. On the west edge the response group is placed lowest, then
clock and reset, then the request group, with 2 um between groups.

.. list-table:: Pins of run r14, read from ``6_final.odb`` (pin centres)
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
     - span
   * - request
     - ``req_valid``, ``req_ready``, ``req_data[111:0]``
     - 114
     - west, x = 0.12
     - M4
     - y = 80.412 to 134.652
   * - response
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data[71:0]``
     - 74
     - west, x = 0.12
     - M4
     - y = 39.900 to 74.940
   * - walker
     - ``walk_valid``, ``walk_enable``, ``walk_credit``, ``walk_data[51:0]``
     - 55
     - notch west edge, x = 102.48
     - M4
     - y = 118.860 to 144.780
   * - fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[95:0]``
     - 98
     - notch south edge, y = 112.74
     - M5
     - x = 108.588 to 155.148
   * - scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - south, y = 0.12
     - M5
     - x = 1.500 to 4.860 (in), 5.340 to 8.700 (out)
   * - clock
     - ``clk_core``
     - 1
     - west, x = 0.12
     - M4
     - y = 77.436
   * - reset
     - ``rst_n``
     - 1
     - west, x = 0.12
     - M4
     - y = 77.916
   * - scan enable
     - ``scan_en``
     - 1
     - south, y = 0.12
     - M5
     - x = 1.020

The walker and fill pins start 6 um from the notch's inner corner and lie
inside the L, against the notch edge. The supply pins are described under
Power.

Clock and port timing
---------------------

``clk_core`` is the only clock. It enters on the west edge (see Pins). In
run r14 the pin drives two ``BUFx8`` cells, the roots of the tree's two
branches, one at (14.6, 80.2) next to the pin and one at (82.2, 88.8).

Every output is driven by a flop and every input is captured by a flop after
a few gates, so no path runs from an input port to an output port. The
constraints are ``constraints/kittiwake_trq.sdc``, with the mode chosen by
``SDC_MODE`` (``func`` or ``shift``), and the limits are the specification's
(``signoff/kittiwake_trq.limits.toml``).

.. list-table:: Port budgets (time outside the block, ps)
   :header-rows: 1

   * - ports
     - func, max
     - shift, max
   * - ``req_valid``, ``req_data``, ``rsp_ready``, ``rst_n`` (inputs)
     - 530
     - 4,000
   * - ``req_ready``, ``rsp_valid``, ``rsp_data`` (outputs)
     - 590
     - 4,000
   * - ``walk_credit``, ``fill_valid``, ``fill_data`` (inputs)
     - 410
     - 4,000
   * - ``walk_valid``, ``walk_data``, ``walk_enable``, ``fill_ready``
       (outputs)
     - 410
     - 4,000
   * - ``scan_in`` (inputs), ``scan_en`` (held at 0 in func)
     - 530
     - 4,000 (``scan_en`` held at 1)
   * - ``scan_out`` (outputs)
     - 590
     - 4,000

Every minimum delay is 0. Each input is driven by ``BUFx4_ASAP7_75t_L`` and
each output carries 10 fF. The clock period is 1,176 ps in ``func`` and
10,000 ps in ``shift``, with 35 ps of setup and 8 ps of hold uncertainty and
5% early and late derates on cells and nets.

The budgets count from the ``clk_core`` edge as it reaches the block's
registers on average, not from the ``clk_core`` pin. The SDC takes the
reference from the sign-off command's ``at_mean_arrival`` procedure, which
averages the arrival at every register clock pin of ``clk_core``, leaving out
the SRAMs and the clock gates, and then names the register whose arrival is
nearest that mean at every corner as the reference pin
(``u_age_matrix.older[319]`` at SS in run r14). A top whose registers at these
ports see the edge at the block's mean arrival therefore has the full
budget. Where they see it earlier or later, the difference must be counted
against the budget.

.. list-table:: Clock arrival at the block's registers, run r14 (ps)
   :header-rows: 1

   * - corner
     - mean (sign-off)
     - earliest to latest register
     - port registers, farthest from the mean (sign-off)
     - SRAM clock pins
   * - SS
     - 395.3
     - 292.6 to 502.6
     - 46.5 (``u_fill_in.fill_compare[26]``), limit 58.8
     - 265.8 to 406.8
   * - TT
     - 289.4
     - 214.7 to 369.1
     - 33.0
     - 193.5 to 299.7
   * - FF
     - 229.3
     - 170.5 to 293.2
     - 25.1
     - 152.7 to 238.9

The means and port skews are sign-off's figures on run r14
(``clock_arrival_clk_core_func_*`` and the ``clocks`` check, 416 port
registers). The earliest and latest arrivals and the SRAM clock pins, all with
the 5% derates, were measured on run r14's ``6_final.odb`` in one OpenROAD
session per corner, each with sign-off's SPEF of that corner (``SS.spef``,
``TT.spef``, ``FF.spef``) and the ``func`` SDC. Those sessions read the same
means and the same worst slacks as sign-off (setup and hold +37.42 and
+20.97 ps at SS, +248.61 and +17.60 ps at TT, +331.67 and +9.05 ps at FF).

The timing model of each corner (see Hand-off views) counts its arcs from the
``clk_core`` pin, so they include the insertion delay. Its inputs are modelled
undriven. The models below were written from run r13's database, so their
arcs do not reflect run r14's clock tree.

.. list-table:: Timing model of run r13 (``make views``, ps, outputs at 10 fF)
   :header-rows: 1

   * - figure
     - slow (SS, 0.63 V, 100 C)
     - fast (FF, 0.77 V, 0 C)
   * - ``clk_core`` pin capacitance
     - 17.5 fF
     - 17.8 fF
   * - clock tree path, shortest to longest
     - 291.3 to 499.3
     - 169.1 to 287.9
   * - request inputs, worst setup and hold
     - 152.0 (``req_valid``), 268.4
     - 53.7, 167.2
   * - ``rsp_ready``, setup and hold
     - -14.4, 218.1
     - -38.6, 140.8
   * - ``rst_n``, setup and hold
     - -37.0, 231.4
     - -48.6, 144.9
   * - ``walk_credit``, setup and hold
     - 37.8, 141.1
     - -17.9, 105.6
   * - fill inputs, worst setup and hold
     - -64.3, 275.3
     - -53.7, 171.1
   * - ``scan_in``, worst setup and hold
     - -148.7, 279.3
     - -109.2, 170.8
   * - clock to output, request and response ports
     - 577.9 (``req_ready``)
     - 317.9
   * - clock to output, walker and fill ports
     - 653.0 (``fill_ready``)
     - 357.7
   * - clock to output, ``scan_out``
     - 600.0
     - 353.5

Note that ``scan_in[7]`` presents 34.0 fF and ``scan_out[7]`` 29.3 fF in run
r13's slow model, far more than any functional pin.

Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``. It is registered
once at the port, with no synchronizer, and is timed as a crossbar input
(530 ps), so the top must drive it from logic clocked by ``clk_core``. The raw
input also feeds the logic of ``req_ready``, ``rsp_valid``, ``fill_ready``,
``walk_valid`` and ``walk_enable``, which fall at the first edge that samples
it low. After release the block clears its TLB for 256 cycles, and
``req_ready``, ``fill_ready`` and ``walk_enable`` rise together at most 270
cycles after the first edge that samples ``rst_n`` high. The walker must
follow ``walk_enable`` as :doc:`interface` states (no credits while it is 0,
one credit per free slot when it rises).

Scan
----

Every flop is a scan flop (``SDFHx*``), stitched by placement into eight
chains after global placement (``flow/scan_stitch.tcl``). Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``, and both of its ends lie near the south
edge by the scan pins. ``scan_en`` must be 0 in function and 1 for the whole
of load and unload. It is also the test enable of every clock gate, so all
gates are open in shift. Shift is timed at 100 MHz.

.. list-table:: Scan chains of run r14 (``scan_chains.tsv``)
   :header-rows: 1

   * - chains
     - flops each
   * - 0 to 6
     - 1,175
   * - 7
     - 1,174
   * - all eight
     - 9,399

``SDFH`` has only a QN output, so every flop inverts. The chain list
(``scan_chains.tsv`` among the views, written by the stitch after placement
and again when the chains are put in clock-leaf order after the tree) gives
each flop's chain, position from ``scan_in`` and whether the bit it holds is
the complement of the bit at ``scan_in``. Pattern generation needs that
file. On run r14 ``make check-scan`` shifted every chain on the final netlist
as listed.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, in one domain. The grid
(``flow/pdn.tcl``) has rails on M1 and M2 along the rows, a mesh of M8 and M9
straps over the whole L, and M5 straps over each SRAM only, which reach its M4
supply pins. Via stacks join the rails to M9 directly, two cuts wide, so
that M3 to M7 stay free for signals.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch (each net)
   * - M1, M2 rails
     - horizontal
     - 0.018
     - 0.54 (row pitch)
   * - M5, over each SRAM only
     - vertical
     - 0.12
     - 2.16
   * - M8
     - horizontal
     - 0.14
     - 0.54
   * - M9
     - vertical
     - 1.6
     - 6.48

The top connects to the M9 straps, which are the block's supply pins. The
abstract LEF also lists the M1, M2 and M8 shapes of each net as pin shapes.

.. list-table:: M9 supply straps of run r14, read from ``6_final.odb``
   :header-rows: 1

   * - net
     - strap centres
     - straps
     - extent
   * - ``VDD``
     - x = 2.0 + 6.48 k, k = 0 to 26
     - 27
     - the 16 west of the notch run y = 0.261 to 174.699, the 11 below it
       stop at y = 111.86
   * - ``VSS``
     - x = 5.24 + 6.48 k, k = 0 to 25
     - 26
     - the 15 west of the notch run y = 0.23 to 174.73, the 11 below it
       stop at y = 111.985

Sign-off judges the static drop with the supplies ideal at bump sites on a
50 um pitch for each net, ``VSS`` offset from ``VDD`` by half a pitch in x and
y. Each site is a 20 um pad, and it feeds its net at the points every 2 um
along each M9 strap of that net under the pad. The points are generated by
``scripts/power_sources.py`` into ``signoff/power_sources.toml``. Sites that
fall in the notch have no strap under them and are left out. The committed
file matches what the script writes from run r14's ``6_final.odb``.

.. list-table:: Bump sites assumed by the drop analysis
   :header-rows: 1

   * - net
     - pad centres
     - sites
     - feed points
   * - ``VDD``
     - x = 25, 75, 125 and y = 25, 75, 125, less (125, 125)
     - 8
     - 297
   * - ``VSS``
     - x = 50, 100, 150 and y = 50, 100, 150, less (150, 150)
     - 8
     - 297

Each SRAM counts its Liberty power under the testbench workload plus 3 mW
(``fakeram_256x128``) or 1.5 mW (``fakeregfile_128x64``), as
``macro_mw`` in ``signoff/kittiwake_trq.limits.toml`` and the specification's
Power grid section state. The drop limit is 2% per rail.

.. list-table:: Power and drop, run r14 sign-off (TT, workload run)
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 41.8 mW (estimate)
   * - SRAM power, including 19.5 mW of stated figures
     - 29.2 mW (estimate)
   * - drop, ``VDD``
     - 1.04%, 7.27 mV (estimate)
   * - drop, ``VSS``
     - 0.88%, 6.16 mV (estimate)

The drop is measured from ideal supplies at the feed points. The top's own
drop from the bumps to those points adds to it, so the chip's drop budget
must be shared out between the top and this block, whose share is the 2%
judged here.

Hand-off views
--------------

``make views`` writes the views from the final database and GDS of the run
that sign-off judged, each OpenROAD session with one corner and one mode
loaded (``flow/views.tcl``). ``make views-only`` does the same from an
existing database without running the flow. The files are built under
``build/views`` and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - GDS
     - ``kittiwake_trq.gds``
     - the flow's own GDS (``6_final.gds``), copied. The SRAMs are empty
       cells, because the kit ships no layout for either
   * - abstract LEF
     - ``kittiwake_trq.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with each layer's
       obstruction cut to the L (two rectangles), so the notch is free. The
       macro's ``SIZE`` is the bounding box, because the kit's technology LEF
       has no overlap layer
   * - Liberty
     - ``kittiwake_trq_slow.lib``, ``kittiwake_trq_fast.lib``
     - ``write_timing_model``, one corner a session, with the SPEF below,
       the ``func`` constraints and undriven inputs
   * - netlist
     - ``kittiwake_trq.v``
     - ``write_verilog``
   * - SPEF
     - ``kittiwake_trq.spef``
     - OpenRCX with the kit's one rule set, read by every session
   * - scan chains
     - ``scan_chains.tsv``
     - the flow's list of each chain's flops in shift order, with the flag of
       each flop whose ``QN`` carries the complement of ``scan_in``, copied
   * - SDC
     - ``kittiwake_trq_func.sdc``, ``kittiwake_trq_shift.sdc``
     - ``write_sdc`` in a session with the mode's constraints and the tree
       built, before the timing model's undriven inputs. Each port budget is
       a number against the clock pin that the mean-arrival helper chose at
       the slow corner, so neither file sources anything

``make views-check`` reads every view back in fresh sessions. The LEF loads
beside the kit's LEFs, both Liberty models and the netlist load with the cell
name and all 360 signal ports, the GDS opens in KLayout with the one top
cell at the LEF's size, and the netlist with each mode's SDC and the SPEF is
timed at each corner against the sign-off report of the same database, within
1 ps. The views must come from the database that sign-off judged (its hash is
compared). ``make views-check-case`` shows the check failing on a copy whose
``func`` SDC takes ``req_valid`` 15 ps late.

.. list-table:: Readback of run r14's views against run r14's sign-off (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, readback
     - hold, sign-off
     - hold, readback
   * - ``func``
     - SS
     - +37.418
     - +37.418
     - +20.969
     - +20.969
   * - ``func``
     - FF
     - +331.668
     - +332.002
     - +9.053
     - +9.053
   * - ``shift``
     - SS
     - +5452.788
     - +5452.788
     - +20.969
     - +20.969
   * - ``shift``
     - FF
     - +5685.670
     - +5686.004
     - +9.053
     - +9.053

At the fast corner the written SDC keeps the slow corner's reference pin, where
sign-off picks its own, which moves the fast corner's slacks by 0.33 ps on run r14 (0.26 ps on r13). The
kit's SEQ files are read without the clock gates' falling-arc condition, as
sign-off reads them: with that condition no rising edge passes a gate held
open by ``scan_en``, and no path to a gated register is timed in ``shift``.

Inherited set-up
----------------

The technology set-up only tightens or removes what the kit offers. It is
what the next blocks on this flow start from.

.. list-table::
   :header-rows: 1

   * - set-up
     - file
     - made by
     - run that set it
   * - don't-use list: plain flops (27 cells) from placement on, latches
       outside clock gates (18), delay cells (12, freed only around hold
       repair), and the platform's smallest drives
     - ``flow/setup/cells.mk`` from run r14 on; through run r13 the flow
       wrote it at build time into ``build/setup/cells.mk``
     - ``flow/setup/make_setup.tcl`` from the slow Liberty of LVT, SLVT and
       RVT in the installed kit
     - generated from the kit for each run through r13; the committed copy
       from r14 on
   * - clock-cell list: ``BUFx4``, ``BUFx4f``, ``BUFx5``, ``BUFx6f``,
       ``BUFx8`` and ``CKINVDCx5p33``, ``CKINVDCx6p67``, ``CKINVDCx8``,
       ``INVx4`` to ``INVx8``, all LVT
     - the same file
     - ``flow/setup/make_setup.tcl``
     - as above
   * - per-layer R and C for placement and global route
     - ``flow/setup/layer_rc.tcl``
     - ``flow/setup/fit_layer_rc.tcl``, fitted to OpenRCX extraction of a
       routed block (M1, M8 and M9 kept from the generator's first set)
     - r7 (20,585 nets; capacitance +3.4% mean and 17.6% rms error,
       resistance -0.1% and 1.0%); used from r8 to r14. Against OpenRCX on
       r14's final database it reads capacitance +5.7% mean and 20.1% rms,
       resistance -0.1% and 1.1% (``flow/setup/fit_layer_rc.tcl``)
   * - setup and hold margin of each stage
     - ``flow/setup/margins.tsv``
     - by hand, from the slack that a routed run's 200 worst endpoints lose
       by sign-off
     - r9 and r13, used in r14: the floorplan 470 ps and global route
       80 ps, each the largest loss on record (426.6 ps in r9, 73.6 ps in
       r13) plus 10%, rounded up to 10 ps, the tree 60 ps (r9 lost
       51.3 ps) and placement 150 ps (r9 lost 38.1 ps)

The floorplan and global-route margins were raised after run r13's correlation
check found them 25.7 ps and 3.6 ps short of that run's losses. On run r14
every stage's margin covers its loss (401.8 ps from the floorplan, -26.0 ps
from placement, 24.3 ps from the tree and 43.6 ps from global route).

Known limits
------------

``signoff/pending`` lists the targets of the specification that are not yet
met, each with its figure and the run that measured it. Two items are open on
run r14.

.. list-table::
   :header-rows: 1

   * - item
     - figure, run r14
   * - routing (sign-off)
     - one M2 spacing marker between
       ``clknet_3_4__leaf_u_group_table.g_entry[29].alloc_clock`` and the
       notch's routing obstruction at (102.594, 117.603)
   * - route correlation (``make check-correlation`` with sign-off's
       ``SS.spef``)
     - 4 of the 500 worst global-route paths beyond 5% between global-route
       and extracted path delay (mean -0.63%), the worst +5.78% at
       ``u_request_in.req_ready`` with the estimate above the extraction.
       No cell was changed after global route

The SRAM views of the kit (``fakeram_256x128``, ``fakeregfile_128x64``) are
typical only, so every figure that rests on them is an estimate:

* setup and hold on paths to and from the SRAMs at SS and FF, for which the
  SDC doubles the derate on the SRAM cells to 10% early and late;
* the SRAM clock-pin arrivals above, and the TLB read stage's budget;
* SRAM power, the total power and the static drop, which count the
  Liberty power and the stated 3 mW and 1.5 mW figures.

The views carry further limits that an integrator must allow for:

* The abstract LEF's ``SIZE`` is the bounding box. Its obstructions cover the
  L only, so the top must let the walker overlap the macro in the notch.
* The GDS holds no SRAM layout, and sign-off's DRC and LVS took the SRAMs as
  black boxes by their LEF pins. In run r14 the DRC deck ran on 65 of the
  die's 324 windows, and LVS traced metal and vias to cell pins without device
  extraction, since the kit has no LVS deck.
* The kit has one RC rule set, so the SS, TT and FF parasitics are one
  extraction, and the corners differ only in their cell libraries.
* The timing models list ``VDD`` and ``VSS`` as plain inputs with no arcs.
* Equivalence was checked with ``scan_en`` at 0 only, and the ``scan_out``
  ports were not compared. Shift is covered by ``make check-scan``.
