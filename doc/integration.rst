Kittiwake-TRQ integration
=========================

``kittiwake_trq`` is delivered as one flat hard block on ASAP7: an L-shaped
outline with the page-table walker's notch at its northeast corner, one clock
(``clk_core``, 850 MHz in function, 100 MHz in scan shift), a synchronous
active-low reset, eight scan chains and one supply pair on an M8 and M9 mesh.
Signals use M1 to M7. What the ports do is given in :doc:`interface`, and the
internal structure in :doc:`specification`.

The figures below are from run r35 (runs/r35.rst), ``make signoff
SIGNOFF_RECORD=--record`` on a clean checkout of aa2ade5, unless a table or
paragraph names another source. Its RTL (145664b, with the dense requeue
tickets) and its flow up to the routed block are those of run r33. The ECO on
the routed block differs. It routes again only the nets that its edits change
(98 nets in one round on run r35), it takes out the single-load clock buffer
``delaybuf_5_clk_core`` above the late port registers of group-table entry 2,
and its swaps after the route work to 5 ps of setup slack. Run r35 passes
sign-off, but the project's own route correlation check fails on it, so the
block is not signed off (see Known limits).

``scripts/integration_figures.tcl`` prints the figures from a run's build
folder, so that the next run can be measured in the same way. Besides the flow
results and the sign-off report it reads the views and the output of ``make
views-check`` (``views_check.log``) from that folder. ``make signoff`` writes
neither, so on its build the views must be written and read back first::

    make views-only
    make views-check > build/views_check.log
    FIGURES_BUILD=build openroad -no_init -exit scripts/integration_figures.tcl

The script stops with exit status 1 on a missing file or a report line that it
cannot read. For run r35 the views were written by ``make views-only`` from its
``6_final.odb`` and ``6_final.gds`` into a separate folder and read back by
``make views-check``, and the script was given a folder that links r35's
``flow``, ``signoff`` and ``checks`` beside those views and that output.
There it read every figure and exited with status 0. Coordinates are in um
from the die origin at the southwest corner, and times are in ps.

Outline
-------

The outline is set by ``flow/config.mk`` and ``flow/outline.tcl``. The notch
edges are snapped to a 5.13 um grid, so the notch takes 40.5% of the width
and 35.5% of the height. It holds no rows, cells, wires or supply grid,
because the floorplan puts a placement blockage and routing obstructions on
M1 to M9 over it (``flow/floorplan.tcl``). Before global route
``flow/notch_tracks.tcl`` also obstructs M3 over the two tracks beside the
notch's west edge, where a via would break the spacing of M2 or M4 to the
notch. The abstract's obstructions already cover that strip. The ECO's
detailed routes see this obstruction carried 0.1 um south of the inner corner
(to y = 112.76), and the extension is taken out again after the route. The
floorplan
also cuts every row within ``NOTCH_CORNER_KEEPOUT_UM`` (3 um, in
``flow/config.mk``) of the notch's inner corner, in the three quadrants of
the L around it, before the taps are placed, so no cell stands at that corner.

.. list-table:: Outline of run r35, read from ``6_final.odb``
   :header-rows: 1

   * - item
     - coordinates
     - run
   * - die (bounding box)
     - (0, 0) to (172.368, 174.96), 30,158 um2
     - r35, ``6_final.odb``
   * - core
     - (0, 0.27) to (172.368, 174.69), one row inside the south and north
       edges
     - r35
   * - notch
     - (102.6, 112.86) to (172.368, 174.96), 69.768 x 62.1
     - r35
   * - notch inner corner
     - (102.6, 112.86)
     - r35
   * - L (die less notch)
     - 25,825 um2
     - r35
   * - placement keep-out beside the notch's west edge
     - (101.412, 112.86) to (102.492, 174.96)
     - r35
   * - M3 obstruction beside the notch's west edge
     - (102.537, 112.86) to (102.6, 174.96)
     - r35
   * - rows under the notch
     - end at y = 111.78, 1.08 um below the notch
     - r35
   * - rows cut at the notch's inner corner
     - the rows from y = 109.62 to 116.10 end at x = 99.576 west of the
       corner, and those below y = 111.78 start again at x = 105.624 under
       the notch
     - r35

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

.. list-table:: Pins of run r35, read from ``6_final.odb`` (pin centres)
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
run r35 the pin drives two ``BUFx8`` cells, the roots of the tree's two
branches, one with its origin at (12.042, 79.65) next to the pin and one at
(91.8, 86.4).

Every output is driven by a flop and every input is captured by a flop after
a few gates, so no path runs from an input port to an output port. The
constraints are ``constraints/kittiwake_trq.sdc``, with the mode chosen by
``SDC_MODE`` (``func`` or ``shift``), and the limits are the specification's
(``signoff/kittiwake_trq.limits.toml``).

.. list-table:: Port budgets (time outside the block, ps), as run r35's
   written SDCs carry them (the same at both corners)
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
nearest that mean at each corner as the reference pin. In run r35 that is
``u_group_table.g_entry[24].fill_time[8]`` at SS and
``u_group_table.g_entry[15].fill_time[8]`` at FF, in both modes, and
each corner's written SDC names its own. A top whose
registers at these ports see the edge at the block's mean arrival therefore
has the full budget. Where they see it earlier or later, the difference must
be counted against the budget.

.. list-table:: Clock arrival at the block's registers, run r35 (ps)
   :header-rows: 1

   * - corner
     - mean (sign-off)
     - earliest to latest register
     - port registers, farthest from the mean (sign-off)
     - SRAM clock pins
   * - SS
     - 410.4
     - 307.8 to 522.3
     - 51.5 (``u_walk_port.walk_data[24]``), limit 58.8
     - 265.3 to 416.9
   * - TT
     - 302.2
     - 228.3 to 383.9
     - 37.0 (``u_walk_port.walk_data[24]``)
     - 196.8 to 309.9
   * - FF
     - 241.0
     - 183.0 to 305.6
     - 28.7 (``u_walk_port.walk_data[51]``)
     - 157.6 to 248.9

The means and port skews are sign-off's figures on run r35
(``clock_arrival_clk_core_func_*`` and the ``clocks`` check, 416 port
registers). The earliest and latest arrivals and the SRAM clock pins, all with
the 5% derates, were measured on run r35's ``6_final.odb`` in one OpenROAD
session with all three corners, each with sign-off's SPEF of that corner
(``SS.spef``, ``TT.spef``, ``FF.spef``), and the slow corner's ``func`` SDC of
the views. At every corner the earliest register is
``u_pending_buffer.payload_word[40]`` and the latest is
``u_group_table.g_entry[25].list_head[3]``. The earliest SRAM clock pin is
``u_lookup.u_tlb_ram.g_way[3].u_ram/clk`` and the latest
``u_pending_buffer.g_payload[1].g_half[0].u_payload_ram/rclk``, also at every
corner. The session reads the same means as sign-off, and the same worst
slacks at SS (setup +10.199 ps, hold +26.006 ps). At TT and FF its setup
slacks (+249.992 and +335.428 ps) differ from sign-off's (+251.580 and
+337.206 ps), because the slow corner's SDC times the port budgets against the
slow corner's reference pin. Sign-off's worst setup path at TT and FF starts at
``req_valid``. Its worst hold paths at TT and FF run between registers, and
the session reads the same hold slacks there (+14.947 and +7.785 ps). With
each corner's own SDC the views read sign-off's figures (see Hand-off views).

The timing model of each corner (see Hand-off views) counts its arcs from the
``clk_core`` pin, so they include the insertion delay. Its inputs are modelled
undriven. Each figure below is the larger of the rise and fall values over the
pins of its row.

.. list-table:: Timing model of run r35 (``make views-only``, ps, outputs at
   10 fF)
   :header-rows: 1

   * - figure
     - slow (SS, 0.63 V, 100 C)
     - fast (FF, 0.77 V, 0 C)
   * - ``clk_core`` pin capacitance
     - 21.3 fF
     - 21.6 fF
   * - clock tree path, shortest to longest
     - 279.3 to 524.9
     - 165.9 to 302.6
   * - request inputs, worst setup and hold
     - 37.2 (``req_data[1]``), 299.8
     - -5.7 (``req_valid``), 185.5
   * - ``rsp_ready``, setup and hold
     - -3.6, 231.1
     - -39.6, 153.0
   * - ``rst_n``, setup and hold
     - -63.0, 220.3
     - -54.9, 150.2
   * - ``walk_credit``, setup and hold
     - -112.3, 306.1
     - -85.7, 186.6
   * - fill inputs, worst setup and hold
     - -150.8, 303.8
     - -103.2, 179.2
   * - ``scan_in``, worst setup and hold
     - -181.8, 314.5
     - -130.8, 183.6
   * - clock to output, request and response ports
     - 579.1 (``req_ready``)
     - 328.3 (``req_ready``)
   * - clock to output, walker and fill ports
     - 664.1 (``fill_ready``)
     - 366.3 (``fill_ready``)
   * - clock to output, ``scan_out``
     - 619.9 (``scan_out[4]``)
     - 363.1 (``scan_out[7]``)

In both of run r35's models ``clk_core`` is the largest pin (21.3 fF slow and
21.6 fF fast). The largest scan pins are ``scan_out[5]`` (16.0 fF in both)
and ``scan_in[7]`` (14.1 fF slow and 14.2 fF fast).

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

.. list-table:: Scan chains of run r35 (``scan_chains.tsv``)
   :header-rows: 1

   * - chains
     - flops each
   * - 0 to 5
     - 1,193
   * - 6 and 7
     - 1,192
   * - all eight
     - 9,542

``SDFH`` has only a QN output, so every flop inverts. The chain list
(``scan_chains.tsv`` among the views, written by the stitch after placement
and again when the chains are put in clock-leaf order after the tree) gives
each flop's chain, position from ``scan_in`` and whether the bit it holds is
the complement of the bit at ``scan_in``. Pattern generation needs that
file. On run r35 ``make check-scan`` shifted every chain on the final netlist
as listed.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, in one domain. The grid
(``flow/pdn.tcl``) has rails on M1 and M2 along the rows, a mesh of M8 and M9
straps over the whole L, and M5 straps over each SRAM only, which reach its M4
supply pins. Via stacks join the rails to M9 directly, two cuts wide, so
that M3 to M7 stay free for signals.

.. list-table:: Supply grid of run r35, read from ``6_final.odb`` (um)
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

.. list-table:: M9 supply straps of run r35, read from ``6_final.odb``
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
     - the 15 west of the notch run to y = 174.73, the 11 below it stop
       at y = 111.985; each starts at y = 0.23 or 0.261

Sign-off judges the static drop with the supplies ideal at bump sites on a
50 um pitch for each net, ``VSS`` offset from ``VDD`` by half a pitch in x and
y. Each site is a 20 um pad, and it feeds its net at the points every 2 um
along each M9 strap of that net under the pad. The points are generated by
``scripts/power_sources.py`` into ``signoff/power_sources.toml``. Sites that
fall in the notch have no strap under them and are left out. The committed
file matches what the script writes from run r35's ``6_final.odb``, and
sign-off fed each net at its 297 points.

.. list-table:: Bump sites assumed by the drop analysis, on run r35's M9 straps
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

.. list-table:: Power and drop, run r35 sign-off (TT, workload run)
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 40.8 mW (estimate)
   * - SRAM power, including 19.5 mW of stated figures
     - 29.2 mW (estimate)
   * - drop, ``VDD``
     - 0.93%, 6.48 mV (estimate), worst at
       ``clkbuf_0_u_group_table.g_entry[10].tail_clock``
   * - drop, ``VSS``
     - 0.92%, 6.41 mV (estimate), worst at
       ``u_walk_port.walk_data[18]``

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
     - ``kittiwake_trq_func_slow.sdc``, ``kittiwake_trq_func_fast.sdc``,
       ``kittiwake_trq_shift_slow.sdc``, ``kittiwake_trq_shift_fast.sdc``
     - ``write_sdc`` in a session with the mode's constraints at the corner
       and the tree built, before the timing model's undriven inputs. Each
       port budget is a number against the clock pin that the mean-arrival
       helper chose at that corner, so no file sources anything. The two
       corners' files differ only in that reference pin

``make views-check`` reads every view back in fresh sessions. The LEF loads
beside the kit's LEFs, both Liberty models and the netlist load with the cell
name and all 360 signal ports, the GDS opens in KLayout with the one top
cell at the LEF's size, and the netlist with each mode's SDC and the SPEF is
timed at each corner with that mode's and corner's SDC against the sign-off
report of the same database, within 1 ps. The views must come from the
database that sign-off judged (its hash is compared). ``make
views-check-case`` shows the check failing on a copy whose two ``func`` SDCs
take ``req_valid`` 60 ps late.

.. list-table:: Readback of run r35's views against run r35's sign-off (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, readback
     - hold, sign-off
     - hold, readback
   * - ``func``
     - SS
     - +10.199
     - +10.199
     - +26.006
     - +26.006
   * - ``func``
     - FF
     - +337.206
     - +337.206
     - +7.785
     - +7.785
   * - ``shift``
     - SS
     - +5448.848
     - +5448.849
     - +26.006
     - +26.006
   * - ``shift``
     - FF
     - +5691.206
     - +5691.206
     - +7.785
     - +7.785

Every row agrees within 0.001 ps, and ``make views-check`` passes on run r35.
Through run r21 the views had one SDC a mode, written at the slow corner, and
the fast corner read it with the slow corner's reference pin: its setup slacks
came out 0.25 ps (run r16) and 2.1 ps (run r21) better than sign-off's, since
at FF the worst setup path started at ``req_valid``. On run r35 ``make
views-check-case`` takes ``req_valid`` 60 ps late in both ``func`` SDCs, and
the check fails at FF only, with ``func`` setup -60.000 ps off sign-off. At SS
the readback equals sign-off, because the worst setup path there does not
start at a port and every ``req_valid`` path stays above it even 60 ps late.
The target expects a failure at both corners, so it exits with an error on
run r35, as on runs r25, r28 and r33. The kit's SEQ files are read without the
clock gates' falling-arc condition, as sign-off reads them. With that
condition no rising edge passes a gate held open by ``scan_en``, and no path
to a gated register is timed in ``shift``.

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
       from r14 on, unchanged through r35
   * - clock-cell list: ``BUFx4``, ``BUFx4f``, ``BUFx5``, ``BUFx6f``,
       ``BUFx8`` and ``CKINVDCx5p33``, ``CKINVDCx6p67``, ``CKINVDCx8``,
       ``INVx4`` to ``INVx8``, all LVT
     - the same file
     - ``flow/setup/make_setup.tcl``
     - as above
   * - per-layer R and C for placement and global route
     - ``flow/setup/layer_rc.tcl``
     - ``flow/setup/fit_layer_rc.tcl`` fits each layer's R and C per micron
       to OpenRCX extraction of a run's detailed route (M1, M8 and M9 kept
       from run r14's values). Then ``flow/setup/fit_grt_rc.py --per-layer``
       compares the global-route estimate of the same run
       (``flow/setup/grt_spef.tcl``) with the extraction of its routed
       database, sink by sink on the nets of at most 16 loads and 100 um,
       and scales each layer's resistance by the driver-to-sink ratio of the
       nets routed mainly on that layer. Layers within 5% of one another
       share one scale, which the ``-signal`` wire resistance also takes.
       Every layer's capacitance and the ``-signal`` wire capacitance take
       one scale, the net capacitance ratio of the same nets
       (``--capacitance common``). Via resistance and the ``-clock`` wire RC
       are not scaled (:doc:`specification`, Timing correlation)
     - fitted on r14 (21,950 nets; capacitance +3.6% mean and 18.9% rms
       error, resistance +0.0% and 1.1%) and used unscaled by r16. Scaled on
       r16 (47,655 nets and 68,194 sinks; resistance x1.3337, capacitance
       x0.9152), used by r18 to r24. Runs r8 to r14 used the fit on r7.
       Fitted on r24 (23,884 nets; capacitance +4.3% mean and 19.7% rms
       error, resistance -0.2% and 1.1%) and scaled on its 49,527 nets and
       63,863 sinks within the limits (resistance of M2, M3, M4 and M6
       x1.303 in common, of M5 x1.172, of M1, M7, M8 and M9 unscaled,
       capacitance unscaled), used by r25 to r28. Fitted again on r28
       (25,067 nets; capacitance +3.9% mean and 18.4% rms error, resistance
       -0.1% and 1.1%) and scaled on its 51,805 nets and 67,059 sinks
       (resistance of M2, M3, M4 and M6 x1.3086 in common, of M5 x1.1659,
       of M1, M7, M8 and M9 unscaled, capacitance x0.9075), used from r29 on
       (runs/correlation-r28.rst). Error on r35 (``grt_spef.tcl`` on its
       ``5_1_grt.odb`` with this table, and ``fit_grt_rc.py --report-only``
       against sign-off's ``SS.spef``): over 50,822 nets and 75,011 sinks
       the extraction gives 1.0536 times the estimate's driver-to-sink
       resistance (the estimate 5.1% low) and 0.9913 times its net
       capacitance (0.9% high)
   * - setup and hold margin of each stage
     - ``flow/setup/margins.tsv``
     - by hand, from the slack that a routed run's 200 worst endpoints lose
       by sign-off
     - r9 and r13, used in r14 to r35: the floorplan 470 ps and global
       route 80 ps, each the largest loss on record (426.6 ps in r9,
       73.6 ps in r13) plus 10%, rounded up to 10 ps, the tree 60 ps (r9
       lost 51.3 ps) and placement 150 ps (r9 lost 38.1 ps). On r35 the
       floorplan loses 427.6 ps, placement 49.7 ps, the tree 65.2 ps and
       global route 77.0 ps

The floorplan and global-route margins were raised after run r13's correlation
check found them 25.7 ps and 3.6 ps short of that run's losses. On run r35
the tree's 60 ps margin does not cover its loss of 65.2 ps (at
``u_miss_queue.g_ring[13].stored[50]``), and ``make check-correlation`` fails
on it. The other three margins cover their losses, although the floorplan and
global-route losses of run r35 are above the r9 and r13 losses from which
those margins were set.

Known limits
------------

``signoff/pending`` lists the targets of the specification that are not yet
met, each with its figure and the run that measured it. Sign-off passes on
run r35 (SIGNOFF PASS, 28 checks passed). Of the project's own checks that
``make signoff`` runs on the same database, scan shift, four-state, cells and
floorplan pass, and route correlation fails, so ``make signoff`` exits with an
error and the block is not signed off. On run r35, 9 of the 500 worst
global-route paths are beyond 5% between global-route and extracted path delay
(mean -3.10%, mean of magnitudes 3.22%, worst +9.48% at
``u_group_table.g_entry[27].entry_state[2]``), and the tree stage loses more
than its margin (see Inherited set-up). Six of the nine paths end in the miss
queue's ring (``u_miss_queue.g_ring``) and extract up to 6.06% slower than
global route estimates them, five with no changed cell and one with one. The
two paths of ``u_group_table.g_entry[27]`` are 7.94% and 9.48% faster than the
estimate, because the ECO took their cells to SLVT before its route. The
ninth, ``u_request_in.req_ready``, is 5.58% faster with no changed cell
(``make check-correlation``). Route correlation was the one item open in
release 1.0 (8 of the 500 paths beyond 5% on run r23), it passed on run r25,
and 171 paths of run r28 and 5 of run r33 were beyond 5%. The list also holds
the routing at the notch's inner corner, where the ECO's routes need the grown
M3 obstruction carried round that corner.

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
  black boxes by their LEF pins. In run r35 the DRC deck ran on 65 of the
  die's 324 windows, and LVS traced metal and vias to cell pins without device
  extraction, since the kit has no LVS deck.
* The kit has one RC rule set, so the SS, TT and FF parasitics are one
  extraction, and the corners differ only in their cell libraries.
* The timing models list ``VDD`` and ``VSS`` as plain inputs with no arcs.
* Equivalence was checked with ``scan_en`` at 0 only, and the ``scan_out``
  ports were not compared. Shift is covered by ``make check-scan``.
