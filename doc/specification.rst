Kittiwake-TRQ specification
===========================

Kittiwake-TRQ is one slice of the GPU's shared L2 TLB. It takes translation
requests from the crossbar, looks them up in a 1,024-entry 4-way TLB and
answers hits at once. Misses to one page and ASID are merged into a page
group, each group sends one walk to the page-table walker, and the fill that
comes back refills the TLB and wakes every request of the group. The block is
built flat as one level, ``kittiwake_trq``, on ASAP7 at 850 MHz. The GPU
carries eight slices.

The ports, fields, registers and every outcome seen at the ports are given in
:doc:`interface`. The cycle-level rules of the miss path, as checked by the
protocol models, are in :doc:`protocol_model`.

The split of the waiting requests follows "An Energy-Efficient Instruction
Scheduler Design with Two-Level Shelving and Adaptive Banking" (Zhao et al.,
section 4, "Two-Level Shelving", and section 5, "Adaptive Banking"): a
tagless RAM buffer holds the long waits, a small associative queue banked by
tag bits does the compares, and a reserved entry in each bank serves the
oldest waiting request so that a busy bank cannot starve it (section 4.3,
"Avoiding Deadlocks").

Pipeline
--------

A lookup takes one cycle in each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - accept
     - the two-entry skid buffer takes the request; opcode decode
   * - address
     - TLB port arbitration, set index ``page[7:0] ^ ASID[7:0]``; the four
       way SRAMs sample the address at the end of the cycle
   * - read
     - four-way compare of valid, page and ASID, way select, refill way for a
       miss; the result is registered
   * - split
     - hits and configuration answers enter the hit class, misses the miss
       queue
   * - output
     - the response arbiter picks a class and loads the output register

A hit accepted at edge *k* shows ``rsp_valid`` from edge *k* + 4, against the
limit of 6 cycles. The TLB port serves the clear sweep first, then a refill
write, then a lookup. A refill therefore holds the address stage for one
cycle, which the skid buffer absorbs.

``req_ready`` is registered. It is asserted only when the hit class and the
miss queue both have room for every lookup in flight plus one, so no lookup
ever waits at the split.

Units
-----

One module per file in ``rtl/``. SRAMs and the clock-gate cell are
instantiated only inside their wrappers.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ktrq_request_in``
     - skid buffer, opcode decode, acceptance rule
   * - ``ktrq_lookup``
     - TLB port arbitration, read stage, hit or miss split, refill way,
       refill write, clear sweep, invalidate sequencing
   * - ``ktrq_tlb_ram``
     - four ``fakeram_256x128``, one per way, each clock gated per access
   * - ``ktrq_miss_queue``
     - in-order queue of misses and one held slot per group-table bank
   * - ``ktrq_group_table``
     - ``GROUPS`` entries in four banks: compare-and-allocate, fill compare,
       group state, list head, tail and count, refill way, translation, walk
       selection
   * - ``ktrq_walk_port``
     - credit counter and walk output register
   * - ``ktrq_fill_in``
     - fill register, ``fill_ready`` and the refill register
   * - ``ktrq_age_matrix``
     - order of woken groups, oldest-woken select, age against
       ``AGE_LIMIT``, over-limit flag of each filled group
   * - ``ktrq_pending_buffer``
     - 256-entry free map, payload in four ``fakeregfile_128x64``, links in a
       fifth
   * - ``ktrq_drain``
     - walks the selected group's list and builds its responses
   * - ``ktrq_response_arbiter``
     - hit class, miss class, priority, output register
   * - ``ktrq_config``
     - configuration registers and the cycle counter for fill times
   * - ``ktrq_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L`` with the test enable on ``scan_en``

A TLB way word holds valid, page, ASID, physical page and attributes (97 of
128 bits). The pending-buffer payload of an entry is its lookup (page, ASID,
tag and access type); a payload word is 128 bits wide, so two register files
sit side by side and two pairs cover the 256 entries. The link of an entry is
a 32-bit half word of the fifth register file, written under the bit mask, so
one word holds the links of two entries.

Miss path
---------

A miss enters the miss queue with the refill way that its own read chose (an
invalid way, else the way of a round-robin pointer) and the sequence number
of its TLB read. At the group table it is compared with every entry of its
bank, the XOR fold of its page bits, in one cycle. It merges into a group
that waits for its walk or fill, allocates a free entry, or finds the page's
group already filled and is answered from the stored translation as a late
hit. A merge or allocation takes the free pending entry that the free map
holds ready, writes the payload and appends the entry to the group's list.

A miss whose bank is full and that matches no group moves to the bank's held
slot, and the queue goes on, so misses to other banks pass it. When an entry
of that bank frees, the held miss takes it before any newer miss can. The
group table allocates at most one entry a cycle, and the held miss wins it.

A miss that matches no group is written back at the tail of the miss queue in
its compare cycle, and compared again later, while its bank's held slot is
taken or while an older miss of its bank waits. The first time a miss is
written back it takes a ticket: the number of misses of its bank in the queue
that hold one. The ticket stays with the miss until it leaves the queue by any
route (held slot, allocation, merge or late hit), and then every higher ticket
of its bank is lowered by one. A bank's tickets are therefore always 0 up to
the number of its ticketed misses less one, in the order in which the misses
were first written back. Only the miss with ticket 0 may take the held slot or
allocate, and a miss without a ticket is written back whenever its bank has a
miss with a ticket. Misses without a ticket reach the head in the order they
were accepted and take their tickets in that order, so the oldest blocked miss
of a bank takes the bank's next freed entry through the held slot. The order
in the ring cannot stand in for the tickets, because a written-back miss goes
behind misses accepted after it.

A ticket is never refused. The miss that takes one is in the queue without
one, so at most fourteen others of its bank hold tickets, and its ticket is at
most 14. The leave of a ticketed miss is registered, and the higher tickets of
its bank, in the ring and in the head register, are lowered at the next edge.
In the cycle between, they are read one less, so every decision of that cycle
sees the lowered tickets. The lowering works from registered state alone, and
the late compare decision only selects which registers load.

The plan had a miss whose bank's held slot is taken wait at the head of the
queue. The pipeline
model found that this deadlocks against the DONE rule below: a bank full of
DONE groups waits for a miss that read the TLB before their refills, that
miss waits at the head for the held slot, and the held miss waits for an
entry of the bank to free. Requeueing the blocked miss removes the cycle,
since the miss has then passed the group table and found no group of its
page.

Each waiting group sends one walk when a credit is free, oldest allocation
first. A fill is compared with every entry of its bank. The matching group
stores the translation (or the fault), becomes ready and enters the age
matrix, and the fill enters the refill queue for one TLB write of the group's
set and refill way. A fill and a miss that meet on one group in one cycle are
handled as merge first, then fill. A faulting fill is not written to the TLB.

The refill queue holds one refill. The lookup unit always takes a refill in
the cycle after the fill compare, because a refill goes ahead of lookups and
no group exists during a sweep, so a second entry could never fill.

The drain takes the oldest ready group and reads one pending entry a cycle,
following the link read in the same cycle. It reads only while it holds a free
slot in the arbiter's miss class, and frees an entry once its response is in
that slot. Drained responses and late hits share one write port into the miss
class, so a late hit waits at the head of the miss queue for one cycle when a
drained response lands in the same cycle. The drain keeps the last free slot
for a late hit whenever a miss is at the head of the miss queue, because the
late-hit decision comes from the group-table compare of the same cycle.
While the drain walks a list or a ready group waits for it, a late hit in turn
is written only if it leaves a miss-class slot free, and otherwise waits at
the head of the miss queue. Both decisions are taken on the count of the
start of the cycle, so the drain can read in every cycle in which a late hit
is written, and late hits that come as fast as the response port takes
responses cannot keep a group from draining. With no group to drain, a late
hit may take the last free slot. A waiting head is compared again in every
cycle, so if its group is freed meanwhile it becomes a new miss.

A drained group stays allocated and answers late hits until every
lookup that read the TLB before its refill write has passed the group table.
Only then is it freed, so a lookup that read the set before the refill write
always meets the group, and the TLB never holds one page twice. The rule is
kept by sequence numbers: every write into the miss queue, from the lookup
pipeline or a requeue, takes the next write number, and every miss that
leaves the compare (merge, allocation, late hit, hold or requeue) advances a
pass number. A group records the write number once every lookup that read
the TLB before its refill write has entered the miss queue, which is one edge
after the refill write because of the result register between the read stage
and the miss queue. A faulting fill records it in the same way at the cycle in
which its refill is taken without a write. From then on the group sets its own
passed flag in the cycle the pass number equals the recorded one, since the
pass number advances by at most one a cycle, and the group is freed once it is
DONE and the flag is set. A miss in a held slot counts as passed. An
invalidate waits for the miss queue and every held slot to be empty as well.

Responses
---------

The arbiter has a hit class of 8 entries (hits, configuration answers and
unknown opcodes) and a miss class of 8 entries (drained responses and late
hits, each with its group's fill time). Hits go first. A woken group's age
counts from its fill until its last response has left the output register.
While any such age is over ``AGE_LIMIT``, the miss class goes first.
``AGE_LIMIT`` is at least 8 cycles, so no miss response waits without bound.

Fill times and ages are 16 bits and wrap after 65,536 cycles, so the
over-limit state is kept in flags that do not. The age matrix compares the age
of every filled group in turn, one group a cycle, and sets the group's flag
once the age exceeds ``AGE_LIMIT``. The flag is held until the group is freed.
Every response written into the miss class, drained or late hit, carries its
group's flag, and a miss-class entry is over the limit from its write if the
flag was set, or from the cycle after its own age exceeds the limit, until it
is read. The miss class goes first while the oldest woken group's age is over
the limit, or the flag of a woken group or a miss-class entry is set. Fill
times follow wake order, so the compare of the oldest woken group is exact
until its age wraps, and by then the scan has set its flag, at most
``GROUPS`` cycles after the age passed the limit. A drained group's flag only
marks its late hits. A flag set under an earlier ``AGE_LIMIT`` is kept when
the limit is raised.

Reset, clear and invalidate
---------------------------

``rst_n`` is registered once at the port and the registered copy resets the
logic synchronously. The raw ``rst_n`` also enters the logic of ``req_ready``,
``rsp_valid``, ``fill_ready``, ``walk_valid`` and ``walk_enable``, so each
falls at the first edge that samples it low and no port transfers at a later
edge of the reset. ``rsp_valid`` is included because ``rsp_ready`` may rise
while ``rst_n`` is still low. After reset the lookup unit writes every set
invalid in 256 cycles, while ``req_ready``, ``fill_ready`` and
``walk_enable`` stay low.

The walk port loads its credit count with 0 at every edge that loads
``walk_enable`` with 0, for an invalidate's sweep as for reset, so the count
is 0 whenever ``walk_enable`` is low and no walk can be sent then. The walker
returns a credit for each free slot when ``walk_enable`` rises, so a count
kept across the sweep would be added to those (an 8-slot walker would leave
the count saturated at 15).

An invalidate stops acceptance. It waits until the lookup pipeline is empty,
every group has been freed, the miss queue, the held slots and the arbiter's
miss class are empty, and the fill register, the refill queue and every
refill write are done. The TLB is then swept like the reset clear, and the
acknowledge is queued in the hit class. Every earlier response is by then in
the output register, its spare or the hit class ahead of it, so the
acknowledge leaves after all of them even when hits go first. No lookup
accepted after the invalidate can see an older translation.

Clocks and test
---------------

There is one clock, ``clk_core``, and no asynchronous clock. Modes are
``func`` (1.176 ns) and ``shift`` (10 ns, ``scan_en`` held at 1). Clock gates
sit per group-table entry, per queue, per pipeline stage and on each SRAM
clock pin, which is opened only for an access. A gate sits about 200 ps
higher in the tree than the flops it feeds, so its enable must settle that
much earlier than their data. Gates whose exact decision comes out of the
group-table compare (the miss-queue head, ring and held slots, and the
group-table entries) therefore open on registered state alone, and the
decision is a load enable in the data path (run record ``r1``). Every flop is a scan flop
(``SDFHx*``), in eight chains stitched by placement. Once the tree is built,
each chain is put in clock-leaf order, so that the flops of one leaf follow
each other and only the shift paths between leaves carry skew
(``flow/scan_reorder.tcl``). In run ``r13``, stitched by place alone, 5,018
of the 5,581 delay cells of the tree's hold repair were on shift paths. The
clock tree is built
from a list of mid-drive buffers and inverters, with the SRAM clock pins
balanced to the flops that face them.

Floorplan
---------

The outline is an L. The walker sits in a notch at the northeast corner that
takes 40% of the width and 35% of the height, so the L has 0.86 of the
bounding box's area. The notch has no rows, cells, wires or grid. The box is
sized so that the scan netlist's cells, taps and macros fill 54% of the L.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west band, full height
     - request input and decode, response arbiter and output register, pins
       of both crossbar ports
   * - south band, centre
     - the four TLB SRAMs as two facing pairs (MY, then R0), each pair sharing
       one channel where its ways are compared, with the way select above
   * - south and east edges under the notch
     - the five pending-buffer SRAMs, two back to back with the last TLB way
       and three on the east edge across an 18.9 um or wider channel, with the
       free map and the drain between them
   * - around the notch's inner corner
     - group table and age matrix, with the walk port on the notch's west
       edge and the fill input on its south edge

SRAMs are placed flush with the core edge, on the manufacturing grid, in R0 or
MY only, with halos that keep rows of at least 14 um. Their pins face the
logic that uses them. Signals use M1 to M7.

The part of the L under the notch joins the rest only across the rows between
the notch's inner corner and the SRAMs below it, and over the SRAMs on M5 to
M7. The TLB band is therefore placed so that the corner stands over the middle
of the second pair's channel, and the notch's edges lie on a 5.13 um grid,
which is a multiple of the site (0.054 um), the row (0.27 um) and the global
router's gcell (0.57 um from the die origin). An edge inside a gcell leaves the
gcells that hold walker and fill pins without routing capacity across it.

The walk pins are on the notch's west edge and the fill pins on its south edge,
each set starting 6 um from the inner corner with ten M4 or M5 tracks (0.48 um)
between pins. Packed four tracks apart from 1 um (run ``r8``), the 153 pins and
their registers filled the corner, where detailed route did not converge.
Spread so (run ``r9``), global route ends without overflow and detailed route
with one violation, an M2 line end beside the notch's west edge. Cells keep
1.08 um from the edge cells on that edge, as the rows under the notch end
1.08 um short of it; with that keep-out (run ``r10``) both detailed routes
ended with no violation by the router's count.

Run ``r14`` ended both routes with the same kind of violation: an M3 wire on
the last track outside the west edge (x = 102.573 um, 18 nm from the
obstruction, which is M3's spacing) took a VIA23 at 117.603 um, whose M2
enclosure reaches 14 nm past the via's centre and so stood 13 nm from the
obstruction. That track can hold a wire but no via to M2 or M4 (M4 keeps
72 nm from a shape as wide as the notch), so a route that enters it beside the
notch cannot leave it there, and twenty passes did not move it. Before global
route, ``flow/notch_tracks.tcl`` checks, for each routing layer, the last track
outside the edge that runs parallel to it against the enclosures of the kit's
vias to the layers above and below, with each layer's spacing to a shape as
wide as the notch, and grows that layer's obstruction over every track where a
via breaks it. On this outline it blocks two M3 tracks (x = 102.537 and
102.573 um) along the west edge; on M2 and M4 to M7 the last legal track
already takes its vias, and the south edge has no such track. Both global and
detailed route see the grown obstruction, and it lies inside the L, so the
abstract's obstructions are unchanged.

No cell stands within 3 um of the notch's inner corner, in the three quadrants
of the L around it (``NOTCH_CORNER_KEEPOUT_UM``): ``flow/floorplan.tcl`` cuts
the rows there before the taps, so that no placement or legalization can use
it. A placement blockage over those rows' taps and edge cells failed the
detailed placer's check. Wires between
the L's two arms turn at that corner, with the notch's obstruction on every
layer to its northeast. In run ``r26`` placement had put four ``BUFx8``
clock buffers and group-table compare gates against it, and both routes left
ten violations, every one within 1 um of the corner.

The rows' keep-out does not govern where the nets that reach round the corner
are routed. Global route keeps 0.30 of the tracks of M2 and M3, which carry
the cells' pins and their access, out of its capacity, 0.20 of M4 and M5 and
0.10 of M6 and M7, in place of the platform's 0.25 on every layer
(``flow/global_route.tcl``); placement still sees 0.25. With a quarter kept on
the little-used upper layers, the router cut nets through the notch's gcells
next to the corner, which have no capacity, and ended with overflow there.
The values stay in the database, so the ECO's incremental routes use them
too (runs/r33.rst gives the trials).

Clock tree
----------

The tree builder lays an H-tree over each clock's sinks. Around the notch the
sinks of a gated clock line both arms of the L, some of its taps fall in the
notch and are legalized to its edges, far from their sinks. After the tree,
each leaf buffer that stands more than 10 um from the centroid of its sinks
moves there, out of the notch (``flow/clock_relocate.tcl``); the levels above
stay where the builder put them, since moving them too spread the arrivals
(run ``r10``: 323 of 1,606 tree cells moved).

The sinks of one gated clock can also lie in groups far apart. A group-table
entry's allocation clock reaches its page and asid flops, which lie together
west of the notch, and its list-head flops, which lie in bit slices beside
the pending buffer, so one leaf of entry 12 in run r24 drove flops at x = 51
and x = 160 um. Before the move, a leaf whose sinks lie more than 20 um from
their centroid is split in two by place, and the far group gets a twin of the
leaf buffer on the same parent net, until every group lies within 20 um
(``CLOCK_SPLIT_REACH_UM``). Sign-off allows 60 ps of clock slew at TT, and a
BUFx8 leaf read about 34 ps there at pins within 5 um and 67 to 75 ps at pins
40 to 58 um away (run ``r18``). The tree builder itself clusters the sinks of
its large trees within 20 um and 16 sinks.

The tree builder hangs no dummy loads (``-dont_use_dummy_load``): it takes
them from the library's smallest inverters whatever its buffer list, and run
``r26`` had 348 of them (INVx2, INVx3 and CKINVDC of every flavour), none on
the clock-cell list. Every buffer and inverter of the tree comes from the list
(``CLOCK_BUFFERS`` and ``CLOCK_INVERTERS`` in ``flow/setup/cells.mk``), and
``make check-cells`` fails on any other cell between ``clk_core`` and the
clock pins.

Port budgets count from the register nearest the tree's mean arrival
(``at_mean_arrival`` in the constraints), which sign-off picks again on the
finished block. The tree stage reads the constraints once the tree is built
(``flow/post_cts.tcl``), and each later stage that times the tree on new
parasitics, global route on its routes and the ECO on its extraction, loads
its database with the clocks of the written SDC alone and reads the
constraints again once its parasitics are in (``flow/port_budgets.tcl``),
since OpenSTA can't replace an input delay with a reference pin within a
session. Run ``r26`` kept the tree stage's register,
``u_group_table.g_entry[27].list_head[1]``, to the end, and its ECO read hold
at the fill port +8.0 ps where sign-off read -52.5 ps; read again on that
run's ECO database with its extraction, the flow's timer gives -52.6 ps, with
``u_group_table.g_entry[31].fill_time[5]`` at 358.1 ps at SS as reference.

Timing closure on the routed block
----------------------------------

The kit's flavours of a cell share one layout, so a swap between them keeps
every pin and wire. The ECO on the routed block swaps first: on each path
within 15 ps of a setup miss the cell with the largest delay takes its SLVT
twin, one cell a path in each of up to ten rounds, and on a path within 5 ps
of a hold miss one cell with 30 ps of setup slack takes its next slower twin.
A path thus changes by about what it lacks, since route correlation counts
every change to a path that global route timed as error.
Only what swaps cannot mend (a slew or capacitance violation, setup or hold
still short) goes to the repair commands, with hold repaired to 12 ps since
a new route moves hold slack by several ps. The new, resized and moved cells
are legalized around the others, which stay in place, and only the nets whose
pins changed or sit on such a cell lose their wires and are routed again from
their guides; the detailed route keeps every other wire. For these routes
the notch's obstructions that are grown over the tracks beside its edges
(``flow/notch_tracks.tcl``) are carried 0.1 um round its inner corner, so
that no via at the end of such a track puts its neighbour layer's enclosure
round the corner, and are taken out again after. Nets that the route's report
names in a violation left at its end are routed again by a detailed route of
their own, at most twice. The block is then extracted
again, and another round of edits and route follows, up to three in all,
while sign-off's slew, capacitance, clock-slew or port-skew limit would fail
on that extraction. Last, the swaps run once more, to 5 ps of setup slack,
since nothing moves the slack after them, and on a hold path with no
combinational cell to slow the launching flop takes its slower twin
(``flow/eco.tcl``, ``flow/vt_swap.tcl``).

Four edits on the extracted block add or take out cells before each route
(``flow/eco_fixes.tcl``), each for a sign-off limit that the tree and design
repair, working on estimated wires, leave short:

- early port registers: the last flop of each scan chain drives its
  ``scan_out`` port, so it is a port register too (416 in all: 400 functional
  and the chains' ends). A leaf buffer whose port registers come more than
  45 ps before the mean arrival at the slow corner gets the smallest buffer of
  the clock-cell list (BUFx4) ahead of its input, up to three (the limit is 5%
  of the period, 58.8 ps). ``make check-cells`` fails on any buffer or
  inverter between ``clk_core`` and the clock pins that is not on the list;
- late port registers: a port register more than 55 ps after the mean loses
  the nearest buffer above it in the tree that drives a single pin, where no
  port register below that buffer then comes more than 45 ps early and every
  data input below it keeps 10 ps of setup slack beyond the buffer's delay.
  The tree builder balances clock gates with chains of such delay buffers;
- clock-pin slew: a leaf with a pin over 60 ps at the slow corner gets a twin
  of its buffer, hung from the same parent net, for the group of its sinks
  farther from the buffer when they are split in two by place (sign-off's
  limit is 60 ps at TT, about 0.91 of the slow corner's slew; run r12, which
  gave the twin the farther half of the sinks by distance, left one twin
  between sinks 95 um apart);
- data slew: a net with a pin over 288 ps (the 0.32 ns limit less 10%) whose
  driver is weaker than x4 first gets a BUFx6f beside the driver, which takes
  every load; the net is then cut into groups of 25 um along its loads' long
  side, each group but the driver's own behind a BUFx6f.

Before these, every buffer and inverter between ``clk_core`` and the clock
pins that is not on the clock-cell list takes its twin from the list
(``eco_clock_cells_to_list``). The repairs at global route keep the tree
as built, since its buffers and inverters are set do-not-touch for them
(``flow/global_route.tcl``), so the ECO normally finds none to swap. A
flavour swap keeps the layout.

Timing correlation
------------------

Two figures hold the flow's timing estimates to extraction on the final routed
run. Every session times mode ``func`` at the SS corner. The estimates use the
fitted layer RC (``flow/setup/layer_rc.tcl``), and the final database is timed
with OpenRCX extraction or a given SPEF (``make check-correlation``,
``scripts/correlation.tcl``).

The layer RC is set in two steps, on a routed run whose nets have at most 16
loads and 100 um of wire. ``flow/setup/fit_layer_rc.tcl`` first fits each
layer's resistance and capacitance per micron to OpenRCX on the detailed
route's lengths, where the resistance comes out within 1.1% rms.
``flow/setup/fit_grt_rc.py --per-layer`` then compares
``estimate_parasitics -global_routing`` on the same run's ``5_1_grt.odb``
(``flow/setup/grt_spef.tcl``) with OpenRCX on its routed database, sink by
sink, and scales each layer's resistance by the extracted-to-estimated
driver-to-sink ratio of the nets whose guides lie mostly on that layer. The
detailed route reaches a sink along a longer path than the global route's
tree, with more vias, so that ratio is about 1.3 and not one.

The ratio depends on the net's fanout. On run r23, before the limits, it was
1.19 on single-load nets and 1.57 above 64 loads, while per micron every
layer agreed with extraction within 0.4%. One factor for every layer
therefore described that block's mix of fanouts. The flow SDC now limits the
fanout to 16 for the flow alone, and design repair splits nets longer than
100 um at placement, after the tree and at global route
(``FLOW_MAX_WIRE_UM``). On run r24, within those limits, the ratio lies
within 10.2% across fanout and span classes.

.. list-table::
   :header-rows: 1

   * - layers
     - resistance over per micron (run r28)
     - reason
   * - M2, M3, M4, M6
     - x1.309, in common
     - their ratios (1.268 to 1.344) lie within 5% of the common one
   * - M5
     - x1.166, its own
     - 11% below the common ratio, on 3,902 sinks
   * - M7
     - none
     - 422 sinks, too few to fit (ratio 1.135)
   * - M1, M8, M9
     - none, run r14's per-micron values
     - no net is routed mainly on them
   * - capacitance, every layer
     - x0.9075 (``--capacitance common``)
     - net capacitance of the nets within the limits, extracted over
       estimate; nets under 10 um read 0.69 because the global route puts
       their pins at gcell centres, and M6 over the macros reads about 0.82
       because M1 to M4 are blocked there

Capacitance takes one factor for every layer, since on nets of 25 um and
longer each layer agrees with extraction within 3% (0.97 to 1.01), and what
reads high is the short nets and wire over the macros, which no layer factor
follows (runs/correlation-r28.rst). Via resistance and the clock tree's wire
RC are kept.

With the table of run r24, run r25 had every one of the 500 paths within 5%
(mean +2.31%, worst +4.12%) and run r28 had 171 beyond (mean +3.64%, worst
+6.86%). On run r28's own databases the present table puts every one within
5% (mean +1.22%, worst +4.41%). No finished run has yet repaired with it, so
its figure on a final layout is not measured.

.. list-table::
   :header-rows: 1

   * - figure
     - endpoints
     - compared
     - limit
   * - path delay
     - the 500 worst setup endpoints of ``5_1_grt.odb``
     - the worst path of each at global route, estimated there and timed
       with extracted parasitics at the end
     - within 5% on every path
   * - stage margin
     - the 200 worst setup endpoints of each stage
     - the worst slack of each endpoint at the stage and at the end
     - the loss is at most the stage's setup margin (``flow/setup/margins.tsv``)

The path-delay figure is the delay of one and the same path in both
databases. It has the same startpoint and endpoint, and it runs through the
same pins, with the same transition at each, wherever the netlist is
unchanged. Path delay is the data path from the launch to the endpoint, that
is from the clock arrival at the start register's clock pin (or the input
port's arrival) to the arrival at the endpoint, so it includes the register's
clock-to-output delay but not the clock tree. The estimate comes from
``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, and the error of
a path is (estimate - extracted) / extracted.

A later stage can change a recorded path. The ECO, for example, inserts a
hold buffer or swaps a cell for its faster twin. The path is then timed
through the recorded pins that remain and whatever cells now stand between
them, and the change counts as error. It is never excluded. A recorded path
that cannot be found at the end, because no path runs from its launch through
the remaining recorded pins to its endpoint, fails its row and the figure.

The path is recorded, not just the endpoint, because the worst path of an
endpoint moves among near-equal paths. On run ``r13`` the worst path at the
end started at another register for 497 of the 500 endpoints, mostly another
bit of the miss-queue head, so a comparison of each endpoint's worst paths set
one path's estimate against another path's delay. The stage margin, in contrast,
protects an endpoint's slack whatever path sets it, so that figure stays per
endpoint.

``make check-correlation-bad`` shows that the check can fail. It records the
worst path at global route, puts two delay cells (``HB4xp67_ASAP7_75t_R``) in
front of that path's endpoint pin in a copy of the final database
(``tests/cases/correlation_changed_path.tcl``), and passes only when the check
fails and names that endpoint beyond 5%.

Stage margins
-------------

Each stage repairs setup to its margin (``flow/setup/margins.tsv``), which
must cover the slack that the stage's 200 worst endpoints lose by sign-off.
A margin is the largest such loss on record plus 10%, rounded up to 10 ps.
The losses come from ``make check-correlation`` on routed runs.
The margins were derived again from the losses of runs r23 and r25, and each
stays as it was, since the largest loss on record is still that of r9 or r13.
With the layer RC of run r24 the global-route stage lost 17.4 ps on run r25,
against 51.9 ps on r23, so its 80 ps margin now leaves the routed block about
60 ps of slack (+64.1 ps on r25).

.. list-table::
   :header-rows: 1

   * - stage
     - timed on
     - losses on record (ps)
     - setup margin (ps)
   * - floorplan
     - mapped netlist, no wires, ideal clocks
     - 426.6 (r9), 365.7 (r13), 391.9 (r23), 355.9 (r25)
     - 470
   * - place
     - Steiner wires, ideal clocks
     - 38.1 (r9), -21.8 (r13), -10.8 (r23), -86.2 (r25)
     - 150
   * - cts
     - placement parasitics, the tree built
     - 51.3 (r9), 41.4 (r13), 20.1 (r23), 6.0 (r25)
     - 60
   * - grt
     - global-route parasitics
     - 66.5 (r9), 73.6 (r13), 51.9 (r23), 17.4 (r25)
     - 80

The floorplan stage times the netlist as synthesis maps it. No net is
buffered yet, and the small drivers that synthesis chose see the pin load of
their whole fanout. In run ``r13`` the worst endpoint
(``u_pending_buffer.link_bypass``) reads -809.6 ps because one INVx1 drives 33
loads (161 fF) with a 2.1 ns slew. Placement's design repair buffers these nets, so
the floorplan slack says nothing of wires. Its margin keeps the floorplan
repair (sizing and swaps only) at work on every such path. The loss from this
stage is measured on endpoints that are fast at the floorplan, where the later
wires and tree are still ahead.

The placement margin stays at 150 ps, above the 10% rule, because repair at
that margin brings the tree stage to -38.7 ps before the tree's own repair
(run ``r13``), and no smaller margin has been run. Hold margins are 15 ps
after the tree and 10 ps after global route, and the ECO repairs hold to
12 ps, since each later route moves hold slack by several ps. A hold buffer
that the ECO inserts must leave 20 ps of setup slack on its path.

Power grid
----------

The main grid is a mesh on M8 and M9, joined to the M1 and M2 rails by via
stacks. Each SRAM's M4 supply pins are reached by M5 straps over that SRAM
only, where M1 to M4 are blocked anyway. The static drop is judged with the
grid fed at bump sites on a 50 um pitch for each net, each site being the M9
points under a 20 um pad. Each SRAM counts its Liberty power under the
workload plus 3 mW (``fakeram_256x128``) or 1.5 mW (``fakeregfile_128x64``),
against 2% per rail.

Budgets
-------

At 1,176 ps with 35 ps of setup uncertainty, about 60 ps of clock-to-output,
about 30 ps of setup and a 5% late derate, a flop-to-flop path has about
(1,176 - 35 - 60 - 30) / 1.05, or 1,000 ps, of logic and wire.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - inside the block
   * - request input
     - (1,176 - 530 - 35 - 30) / 1.05
     - 553 ps
   * - response output
     - (1,176 - 590 - 35 - 60) / 1.05
     - 468 ps
   * - walker ports, each way
     - (1,176 - 410 - 35 - 60) / 1.05
     - 639 ps
   * - TLB read stage
     - SRAM 218 ps typical view plus 10% derate, compare 150, way select
       100, wire up to 100
     - about 590 ps

Both crossbar ports must therefore be registered next to the west pins. The
group-table cycle (tag broadcast to every entry of a bank, compare, allocate,
write) is the path that grows with ``GROUPS``.

Size and outline
----------------

``GROUPS`` was first set from the trial synthesis and placement (run records
``trial-g32`` and ``trial-g40``). Synthesis gave 34,503 cells at 32 groups,
40,289 at 40 and 46,178 at 48, about 730 cells a group, and 40 groups looked
nearest the planned 48,000 placed instances. The load enables that keep late
decisions out of the clock gates (run ``r2``) then added about 250 cells a
group, and run ``r2`` placed about 51,900 cells at 40 groups before the clock
tree and hold repair. ``GROUPS`` = 32 gives 43,317 synthesized cells and 44,594
placed cells at detailed placement (run ``r4``), which the tree and hold repair
bring nearest 48,000. The scan netlist then has 6,847 um2 of cells, about
122 um2 of taps and 7,022 um2 of macros, and 54% of the L needs a box of
about 30,220 um2 (``scripts/size_outline.py`` on run ``r4``).

That box was first drawn 194.994 x 154.98 um, near the first estimate's
proportions. Its notch's inner corner then stood only 16.4 um above the TLB
SRAM under it, and global route overflowed in that strip (run ``r6``). At
183.168 x 164.97 um (run ``r7``) the strip was about 23 um and 733 units of
overflow were left, about 320 of them in gcells cut by the notch's edges. The
box is now 172.368 x 174.96 um, with the notch's edges on the 5.13 um grid,
which gives 28.56 um of rows above the TLB SRAMs. The notch then takes 40.5%
of the width and 35.5% of the height, and on the scan floorplan the cells,
taps and macros fill 54.5% of its core L (``scripts/check_floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - outline
     - value
   * - die (bounding box)
     - 172.368 x 174.96 um, 30,158 um2
   * - notch
     - 69.768 x 62.1 um at the northeast corner, from (102.6, 112.86)
   * - L (die less notch)
     - 25,825 um2 (core, one row inside the south and north edges: 25,751 um2)
   * - starting utilization of the L
     - 54.5%

The first estimate of the outline was about 7,000 um2 of cells and 7,020 um2 of
macros (four 16.72 x 84 um and five 8.36 x 33.6 um), so (7,000 + 7,020) /
0.54 gives about 26,000 um2 of L, or a box near 195 x 155 um, with a notch of
about 78 x 54 um and a north part of the L of about 117 x 54 um.

Mutants
-------

The sign-off command's mutants check draws 30 mutants of the frozen RTL, 20
of them in control logic. 27 and 20 are caught (``make mutants`` at the RTL
freeze). The capacity check of the bank run (the block takes 271 lookups
while the walker holds every walk) and the full miss class of the fills run
(a late hit offered while 9 responses wait with ``rsp_ready`` at 0 and no
group to drain) each catch mutants that no other check sees.
The two free-map mutants of the pending buffer (``first_found``) were caught
only by that check, since each leaves one pair of entries unused and the
responses correct. The three that survive change nothing that the ports show
in function mode:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``u_miss_queue.g_held[1].held_miss[78]`` stuck at 1
     - bit 0 of the access type, which is stored with the request and
       reaches no output
   * - bit 0 of the bank fold inverted in ``u_miss_queue.incoming``
     - every bank decision uses that one value, so banks 0 and 1, and 2 and
       3, swap names; only the order of two held misses ready in one cycle
       changes, and that order is free
   * - ``u_group_table.g_entry[17].list_head[7]`` stuck at 1 on the hold
       input
     - the register's clock gate opens only while the group is free, the
       allocating edge writes the whole field, and a free group's list head
       is never read

Note that the access type is stored in each held slot and pending entry but
no response or walk carries it. It stays, as the RTL is frozen.

RTL freeze
----------

The RTL is frozen at commit 145664b (``rtl/`` unchanged since). After it, a change to the RTL needs a reason from a
report, a review or a failing test, written in its commit.
