r33: routing capacity by layer, and the ECO's slack read from fresh arrivals
===========================================================================

Run r33 is ``make signoff SIGNOFF_RECORD=--record`` at commit a90573c on a
clean checkout, at 12 threads, from an empty build folder (14:06 to about
18:50, on a new machine; a first start of the same run at 11:46 died with the
machine before its detailed route, and its stages up to global route gave the
same figures). Its RTL is the dense-ticket miss queue
(145664b) and its flow that of run r32 (runs/r32.rst) with two changes,
both from reading run r32's databases.

Global route at the notch's inner corner
----------------------------------------

In run r32, global route left 119 overflowing crossings in the notch's
gcells next to its inner corner (102.6, 112.86). The guides there show nets
cut straight through the notch: net ``_01309_``, for one, has an M2 guide from
x 101.46 to 105.45 at y 115.7, across gcells that the notch's obstructions
leave with no capacity. In a window of three gcells round the corner, 187
nets pass in run r32 (30 of them scan, 15 clock), against 155 in run r28,
whose route had no overflow.

Global route was run again on run r32's tree-stage database
(``4_cts.odb``) at four threads, with the layer adjustments below in place
of the platform's 0.25 on every layer from M2 to M7 (adjustment is the share
of each layer's tracks that the router keeps out of its capacity):

.. list-table::
   :header-rows: 1

   * - trial
     - M2, M3
     - M4, M5
     - M6, M7
     - overflow
   * - r32 itself (12 threads)
     - 0.25
     - 0.25
     - 0.25
     - 119
   * - A
     - 0.25
     - 0.25
     - 0.25
     - 94
   * - D
     - 0.20
     - 0.20
     - 0.20
     - 0
   * - E
     - 0.25
     - 0.15
     - 0.10
     - 0
   * - F
     - 0.30
     - 0.20
     - 0.10
     - 0

Trial F has usage of 39.1% on M2, 41.3% on M3, 29.6% on M4, 21.1% on M5,
18.7% on M6 and 3.7% on M7, and took 28 s. The flow takes F
(``flow/global_route.tcl``): it keeps more than the platform's quarter of M2
and M3, which carry the cells' pins and their access and hold most of the
detailed route's work, and gives the upper layers, little used, the capacity
that the nets round the corner need. The adjustments stay in the database,
so the ECO's incremental routes use them too. Placement still sees the
platform's 0.25.

The ECO's reading of worst slack
--------------------------------

In run r32 the ECO, after its threshold-voltage swaps, read a worst setup
slack of -612.12 ps from ``report_worst_slack``, while the worst path of
``report_checks`` and the first pass of ``repair_timing`` read +12.7 ps: the
arrivals after the swaps were stale. The ECO took that reading as setup
short, repaired and routed the whole block again. ``flow/eco.tcl`` now marks
every arrival invalid before it reports and before each of its decisions.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r32
     - r33
   * - detailed placement, worst setup (ps)
     - +22.2
     - +22.2
   * - tree stage, hold buffers
     - 1,595
     - 1,595
   * - tree stage, worst setup / hold (ps)
     - +61.6 / +14.9
     - +61.6 / +14.9
   * - global route before repair, setup / hold (ps)
     - -117.7 / -28.2
     - +8.2 / +0.8
   * - global route, overflow
     - 119, at the notch's inner corner
     - none (usage 40.7% on M2, 43.2% on M3, 28.6% on M4, 19.3% on M5,
       18.3% on M6, 3.5% on M7)
   * - global route's setup repair to 80 ps
     - 1,064 passes
     - 530 passes, 1,619 s (7 buffers, 331 cells resized)
   * - global route after repair, setup / hold (ps)
     - +36.3 / +10.5
     - +60.3 / +10.3
   * - detailed route
     - 11 violations at the notch's inner corner, 42 min
     - 0 violations after 11 passes, 62 min (3 at the notch's inner corner
       from the 8th pass to the 10th)
   * - ECO, on extraction before its edits, setup / hold (ps)
     - not read
     - +4.5 / +4.3
   * - ECO, cells added for port skew and slew
     - 12
     - 17, so the whole block is routed again
   * - ECO's route
     - 36 violations when stopped
     - 0 violations after 13 passes, 66 min
   * - ECO after its route, setup / hold (ps)
     - not reached
     - -36.3 / +8.5, then +17.8 / +8.5 after 18 cells took their SLVT twin;
       5 slew violations left

The stages up to the tree are those of run r32, as their inputs are the same.
The global route's worst paths run, as in r32, from ``u_miss_queue.head``
through the group-table compare into the miss queue's ring. The worst path on
extraction before the ECO runs from ``u_fill_in.fill_compare[9]`` to the
clock gate of group-table entry 3, with the launching clock at 472.4 ps and
the capturing one at 291.1 ps.

Result
------

The run reached GDS. Sign-off fails on two checks::

    FAIL  electrical   11 of 13 items passed, 259 s
            fail slew/func/SS: 5 pins over; worst _57110_/B1 0.4057 ns (at most 0.32), _52065_/B1 0.4057 ns (at most 0.32)
    FAIL  clocks       9 of 10 items passed, 1872 s
            fail port_skew/func/SS/clk_core: 0.068478 ns (at most 0.0588), u_group_table.g_entry[2].page[10]$_DFFE_PP_/CLK at 0.4794, mean 0.4109; 1 of 416 port registers over
    SIGNOFF FAIL kittiwake_trq (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack (36 of 36), routing, drc, lvs,
exceptions, constrained and sdc. Sign-off's figures: setup +17.8 ps at SS,
hold +8.5 ps, power 40.8 mW at TT, cell area 7,688.3 um2, wire 480,570 um,
synthesis 45,012 cells; ``make check-cells`` counts 50,272 placed cells,
6,408 of them SLVT (12.7%), and 1,456 clock buffers and inverters, all on
the clock-cell list. ``--record`` wrote ``runs/signoff.csv`` in the run's
checkout, which is not committed, since the run did not sign off. One port
register, ``u_group_table.g_entry[2].page[10]``, is clocked 68.5 ps after the
mean arrival. The ECO's port-skew edit reads the tree before its route of the
whole block, and did not read it again after; how the route moved that
register's clock was not measured.

Of the own checks, scan shift, four-state, cells and floorplan pass. Route
correlation fails on 5 of the 500 endpoints::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            -1.34%       1.52%      +10.60% 5         0         489           FAIL

    u_request_in.req_ready$_DFF_P_/D                                   472.4     449.3   +5.15%  none
    u_miss_queue.g_ring[7].stored[65]$_DFFE_PP_/D                      979.5     928.7   +5.47%  0 added, 0 removed, 7 changed
    u_miss_queue.g_ring[7].stored[59]$_DFFE_PP_/D                      978.2     926.2   +5.61%  0 added, 0 removed, 7 changed
    u_group_table.g_entry[27].entry_state[1]$_SDFFE_PP0P_/D            991.6     909.7   +9.00%  0 added, 0 removed, 6 changed
    u_group_table.g_entry[27].entry_state[2]$_SDFFE_PP0P_/D            995.5     900.1  +10.60%  0 added, 0 removed, 7 changed

Four of the five paths run through cells that a later stage changed, which
the check counts with their error: the ECO's SLVT swaps after its route make
them faster than the estimate. One, ``req_ready``, has no changed cell and is
0.15% beyond. The stage margins pass (floorplan 412.3 ps lost against 470,
placement 35.5 against 150, tree 51.3 against 60, global route 63.3 against
80).

The five pins over the slew limit are the loads of net ``fill_compare[6]``,
driven by ``_50595_`` (INVx1, SLVT) at (108.4, 110.7), under the notch's
south edge next to its inner corner. At global route the net had seven loads
over about 75 um. The ECO's data-slew edit put a BUFx6f ahead of part of them,
left ``_57110_``, ``_52065_`` and ``_50955_`` and the new buffer's input on the
INVx1, and its route of the whole block gave that net 160.8 um of wire. The
ECO swaps flavours after that route but repairs no slew, and the driver is
already SLVT, so the violation stayed.

Global route still puts wires through the notch
-----------------------------------------------

Global route of run r33's tree-stage database at three threads, with the
flow's layer adjustments, gives 81 guides of 25 nets that reach into the
notch, every one in the gcell at its inner corner, (102.6, 112.86) to
(103.17, 113.43), which the notch's obstructions cover on every layer. Region
adjustments of 1.0 over the whole notch, or over that gcell and its west and
south neighbours, left the 81 guides as they were. Both detailed routes of
r33 ended with no violation, but the flow's own route held 3 violations at
that corner (net ``_06731_`` among them, whose guide crosses the gcell on M2)
from its 8th pass to its 10th. The router's capacity at that gcell was not
read.

Not done
--------

The views, ``make views-check`` and the integration figures were not run on
r33. The cause of the tree stage's 1,595 hold buffers and of the head
register's clock arriving after the ring registers' (426.6 against 346.9 ps
on the worst path at global route) was not measured.
