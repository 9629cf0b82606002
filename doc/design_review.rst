Design review
=============

The plan was reviewed once before design work, by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
has a failing case worked through the plan, and the fix now in the
specification. Every high and medium finding names the testbench run, model
property or flow run that fails if the fault comes back. Testbench runs are
named by their plusargs (``test=reset`` is the run ``+test=reset``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Walk credits after reset. The block clears its credit count while the
       walker still counts its slots as held, so no walk is sent again. If
       both reset together, the walker's first credits arrive during the TLB
       clear. Stale fills of walks taken before reset can wake a new group.
     - high
     - Output ``walk_enable``, low in reset and during every clear. The walker
       drops its walks and sends no credits while it is low, and returns one
       credit per free slot when it rises. Credits count only while it is
       high.
     - ``test=reset`` (walker model drops walks, credits counted across
       reset), ``test=walker``; message model
   * - DR-02
     - A queued refill escapes the invalidate sweep. With one refill in
       flight and one queued, every group can be freed while the queued refill
       waits. It writes after the sweep, and a lookup after the acknowledge
       hits a translation from before the invalidate.
     - high
     - The sweep starts only when the lookup pipeline is empty, every group
       is free, and the fill register, the refill queue and every refill write
       are done.
     - ``test=invalidate`` (page table changed at the invalidate, fills
       outstanding)
   * - DR-03
     - Miss responses starve behind hits. A group that has been drained into
       the arbiter no longer counts as old, so a stream of hits holds its
       responses back without bound. Late hits lose their priority the same
       way.
     - high
     - A group's age runs from its fill until its last response has left.
       Miss-class entries carry their group's fill time. The miss class goes
       first while anything is over ``AGE_LIMIT``.
     - ``test=age`` (bound ``AGE_LIMIT`` + 2 *N* + 32 under a hit stream)
   * - DR-04
     - Ready stays high after reset. With ``rst_n`` registered before it fans
       out, ``req_ready`` is still 1 on the second edge after ``rst_n``
       falls, so a transfer is taken while the logic is in reset.
     - medium
     - The raw ``rst_n`` feeds the logic of every ready and valid output, so
       each falls at the first edge that samples it low. A transfer on that
       edge is lost with everything in flight.
     - ``test=reset`` (outputs checked at the first edge sampling
       ``rst_n`` low)
   * - DR-05
     - Kit SRAM models. The kit's fakeram model ORs each write into the old
       word, so the clear leaves X in a four-state run and a refill corrupts
       the tag. The kit's register-file model has single-port pins.
     - medium
     - Own behavioural models of both macros with the Liberty pin names, a
       plain overwrite and the bit mask.
     - every testbench run (refill after clear); sign-off ``macros`` check
       of pin agreement
   * - DR-06
     - The drain frees an entry before its response has a slot. A merge
       reuses the entry and overwrites its payload, the drain reads it again
       and answers with the wrong tag and translation.
     - high
     - The drain reads only while it holds a free miss-class slot, and frees
       an entry once its response is in that slot.
     - ``test=backpressure``, ``test=random`` (tag and translation
       scoreboard); pipeline model
   * - DR-07
     - One full bank stops the block. Strided misses fill one bank, take its
       held slot, and the next miss to it blocks the miss queue, which then
       refuses hits too.
     - medium
     - Banks by an XOR fold of the page bits, misses to other banks pass a
       held miss, and the miss queue is at least twice as deep as the lookups
       in flight.
     - ``test=bank``
   * - DR-08
     - A group is freed before its refill lands. A queued miss for page P
       reaches the group table after P's group has drained and been freed,
       allocates a second group and sends a second walk.
     - medium
     - A drained group stays in DONE, answering late hits, until every
       lookup that read the TLB before its refill write has passed the group
       table.
     - ``test=random`` (no second walk for a page while one is outstanding,
       late-hit races); pipeline model (one group per page)
   * - DR-09
     - Each fill costs two lookup slots, a read to choose the way and then
       the write.
     - low
     - Each miss chooses its refill way from its own read; the refill is one
       write.
     - ``test=workload`` (throughput)
   * - DR-10
     - SRAM power. Ungated register-file clocks cost about 4.6 mW a pin, so
       the nine macros would count about 53 mW, mostly under the notch.
     - high
     - Every SRAM clock pin is gated per access. The bump model and the
       counted macro power are stated in the specification.
     - sign-off ``power`` and ``ir`` on the workload run
   * - DR-11
     - The group table and age matrix do not fit in the east half of the
       north part of the L, while the rows under the notch stay nearly empty.
     - medium
     - The pending-buffer SRAMs form one band along the south and east edges
       under the notch, and the group table and age matrix straddle the
       notch's inner corner.
     - ``scripts/check_floorplan.tcl`` (density per region)
   * - DR-12
     - Size and sequence. Hold buffers, the clock tree and repair add
       several thousand cells after synthesis, and changing ``GROUPS`` after
       the box is sized moves utilization by about 0.4 points a group.
     - medium
     - ``GROUPS`` is set from the first synthesis and placement before the
       box is sized. The placed count is reported against 48,000.
     - placed count in ``runs/``; ``scripts/check_floorplan.tcl``
       (utilization of the L)
   * - DR-13
     - SRAM supply pins are M4 stripes under an M1 to M4 obstruction,
       reachable only from a vertical layer, and an M9-only grid would need
       straps about 8 um apart.
     - medium
     - Mesh on M8 and M9, M5 straps over each SRAM only, via stacks to the
       rails and the straps.
     - sign-off ``grid`` and ``macros`` (every supply pin reaches the grid)

The pipeline model changed the plan in two places (a miss blocked on a taken
held slot is requeued, and DONE groups are freed by sequence numbers). The
change was reviewed again in the same way, and gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A DONE group is freed one lookup too early. A lookup that read the set
       one edge before the refill write is still in the result register when
       the group records the write number, so it is not counted, waits at
       the head for a miss-class slot, then allocates a second group and walks
       a page that the TLB holds.
     - high
     - The group records the write number one edge after its refill write,
       when every lookup that read before it is in the miss queue.
     - ``test=model`` (late-hit race with a full miss class), ``test=random``
       (no second walk while one is outstanding)
   * - DR-15
     - The 6-bit pass compare aliases. A group of 100 requests records its
       number at the refill and reaches DONE 100 cycles later, by which time
       the pass number has wrapped, so the group never frees and a following
       invalidate hangs.
     - high
     - A passed flag per group, set in the cycle the pass number equals the
       recorded one.
     - ``test=invalidate`` and ``test=random`` (long groups, then an
       invalidate that must complete)
   * - DR-16
     - The invalidate starts while a miss sits in a held slot, which then
       allocates a group during the sweep.
     - medium
     - The invalidate also waits for the miss queue and every held slot to be
       empty.
     - ``test=invalidate`` with ``test=bank`` traffic before it
   * - DR-17
     - A faulting fill makes no refill write, so read literally its group is
       never freed, and eight faults in one bank stop that bank.
     - low
     - A faulting fill records the write number at the cycle its refill is
       taken without a write.
     - ``test=fills`` (repeated faults to one bank)

Checked and holding: the TLB read stage at about 0.6 to 0.76 ns, the group
table cycle at 0.8 to 0.9 ns for 32 to 48 groups, port budgets with registers
at the pins, pin counts on each edge, the fit of all nine SRAMs, the SLVT
limit, and shift at 100 MHz.

A later review of the plan, made with ``GROUPS`` at 32 (eight entries a
bank), gave the findings below. The design already met all but DR-20, whose
fix is the wait for the miss class. The reference model checks the two rules
that the interface now states for them at every acknowledge and at every
edge of a reset.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Drained groups and a blocked miss wait for each other. Pages A to H
       take all eight entries of bank 0 and walk, I takes the held slot and
       J waits at the head of the miss queue. The fills drain every group to
       DONE, but none can be freed until J, which read the TLB before the
       refills, has passed the group table, and J waits for the held slot.
     - high
     - A miss blocked on a taken held slot is written back at the tail of
       the miss queue, which counts as passing the table.
     - ``test=bank`` (ten pages of one bank, the held miss must walk within
       32 cycles of the first answered group), ``test=model``
   * - DR-19
     - A miss accepted one edge before an invalidate is in the miss queue
       when the lookup pipeline empties, with every group still free. The
       sweep starts, the miss allocates a group and spends a credit kept from
       before the sweep on a walk that the walker drops. The lookup is never
       answered and the next invalidate waits forever.
     - high
     - The sweep also waits for the miss queue and the held slots (as
       DR-16), and the credit count is 0 while ``walk_enable`` is low
       (DR-21).
     - ``test=invalidate`` (a miss one and two edges ahead of an
       invalidate, then a second invalidate)
   * - DR-20
     - The acknowledge overtakes older translations. With ``rsp_ready`` low,
       drained responses of a page wait in the miss class while the
       invalidate sweeps and its acknowledge enters the hit class. When
       ``rsp_ready`` rises the hit class goes first, so the requester takes
       the acknowledge and then the old translation.
     - high
     - The sweep also waits for the arbiter's miss class to be empty, so
       the acknowledge follows every response to an earlier request.
     - ``test=invalidate`` (six responses parked with ``AGE_LIMIT`` at 1,000
       and ``rsp_ready`` low for longer than a sweep)
   * - DR-21
     - Walk credits counted twice. The plan clears the credit count only in
       reset. An idle block that holds all 8 credits of an 8-slot walker
       keeps them across an invalidate's sweep, and the walker returns 8 more
       when ``walk_enable`` rises, so the block holds 15 and can send 15
       walks to 8 slots.
     - high
     - The count is 0 whenever ``walk_enable`` is low, in a sweep as in
       reset.
     - ``test=credits`` (8-slot walker, ten misses with their walks held
       after an invalidate, exactly 8 walks outstanding)
   * - DR-22
     - A response transfers in reset. The plan feeds the raw ``rst_n`` to
       ``req_ready``, ``fill_ready``, ``walk_valid`` and ``walk_enable``
       only. ``rsp_valid`` falls one edge later, from the registered reset,
       so a ``rsp_ready`` that rises after the first edge of a reset takes a
       response at the second.
     - medium
     - ``rsp_valid`` also takes the raw ``rst_n``, as DR-04 intended for
       every valid output.
     - ``test=reset`` (``rsp_ready`` rises after the first edge of a
       five-edge reset with a request and a fill offered)

Closure findings
----------------

A read of commit 1bc218f (run ``r13``'s record, the correlation script, the
flow and the pending list) found six faults in the closure of the routed
block. Each has a check or run that shows it and a fix at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-01
     - The correlation check compares different paths. It took each
       endpoint's worst path at global route and, on its own, the endpoint's
       worst path at the end. On run ``r13`` 497 of the 500 endpoints had
       their worst path from another register at the end, so most rows set
       one path's estimate against another path's delay.
     - high
     - The figure is the delay of one path, recorded at global route with
       its pins and transitions and timed again at the end through the pins
       that remain. Changed cells count as error, and a path not found fails
       (doc/specification.rst, Timing correlation).
     - ``make check-correlation`` (r13: 1 of 500 beyond 5%, where the old
       figure read 50; r14: 4 of 500, worst +5.78%, open in
       ``signoff/pending``); ``make check-correlation-bad`` (two delay cells
       on the worst path, r13: -13.86%, the check fails)
   * - RV-02
     - The stages after global route rewrite setup-critical paths. On run
       ``r13`` the request path (``req_valid`` to ``u_request_in.req_ready``)
       closed by 0.19 ps with two HB4xp67 cells, one from the ECO's hold
       repair. At the fast corner the input's hold check has no common clock
       path to credit, so 5% OCV on about 220 ps of insertion asks for a
       delay on the short paths from the port, and the ECO's repair put it on
       the port net that the long path shares, with setup protected only to
       0 ps.
     - high
     - The ECO's hold repair keeps 20 ps of setup slack on every path it
       delays (``ECO_HOLD_SETUP_GUARD``). The tree's own port skew and
       clock-pin slew are not yet met without the ECO's 16 cells, which stay
       off the 500 worst paths.
     - run ``r14``: no cell of the 500 worst global-route paths changed
       after global route; the request path reads 448.9 ps at the end
       (r13 533.0 ps). Run ``r16``: the ECO added 19 buffers and 35 delay
       cells and swapped four flavours, and 130 of the 500 paths carry one
       of them (errors -3.62% to +0.82%), so this finding is open again
       there. Runs ``r21`` and ``r23`` (run of record): 1 of the 500 paths
       carries ECO cells (five flavour swaps on the fill gate of group-table
       entry 23, +9.18%)
   * - RV-03
     - Thread count not pinned. Run ``r13`` ran at 14 threads, while
       ``flow/flow.mk`` defaulted to 8, and detailed route and repair depend
       on the count.
     - medium
     - ``NUM_CORES = 12`` in ``flow/flow.mk``, also the sign-off command's
       ``-j`` in ``make signoff``.
     - runs ``r14`` and ``r15``, the same commit and count, gave byte-identical
       databases through the ECO
   * - RV-04
     - Hold buffers. 5,581 of run ``r13``'s 52,117 placed cells were the
       tree stage's delay cells, and 5,018 of them were on scan shift paths
       between flops of different clock leaves (``make hold-classes``).
     - medium
     - The chains are put in clock-leaf order after the tree
       (``flow/scan_reorder.tcl``).
     - ``make hold-classes``: scan shift 5,018 in r13 and 1,105 in r14,
       1,668 in all (r13 5,581); r14 ends with 48,074 placed cells (``make check-cells``);
       run ``r16``'s tree inserted 1,312 delay cells (its log) and it ends
       with 47,943 placed cells
   * - RV-05
     - Floorplan margin. The table kept 340 ps against measured losses of
       426.6 ps (``r9``) and 365.7 ps (``r13``), and the floorplan's -810 ps
       was not explained.
     - medium
     - Every margin is the largest loss on record plus 10%, rounded up to
       10 ps (placement kept higher), with the floorplan's timing explained
       (doc/specification.rst, Stage margins).
     - ``make check-correlation`` on run ``r14``: every stage covered
       (floorplan 401.8 ps against 470, global route 43.6 against 80)
   * - RV-06
     - Setup and hold closed by 0.19 ps and 1.65 ps on run ``r13``, which
       leaves no room for run-to-run noise.
     - medium
     - RV-02 and RV-04, and a rerun at the pinned thread count.
     - run ``r14`` at sign-off: setup +37.4 ps at SS, hold +9.1 ps at FF;
       run ``r15`` reproduced r14's databases byte for byte through the ECO.
       Run ``r16`` (SIGNOFF PASS): setup +26.7 ps, hold +5.2 ps; its rerun
       ``r17`` was stopped after five routing passes, with the same counts.
       Run ``r21`` (SIGNOFF PASS, clean checkout of 814d082): setup
       +24.7 ps, hold +9.4 ps, the same figures as run ``r20``, which
       restarted the same flow from r18's databases. Runs ``r22`` and
       ``r23`` (clean checkouts of 9a2dd6b and b3c1fa0, the release 1.0 run
       of record) gave the same figures again, with the record check
       passing

A read of release 1.0 (commit f5a5bba) and a clean ``make signoff`` of it
found three more faults, all in how the flow closes timing. Each has its
measurement and run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-07
     - The layer RC carries a topology correction. ``flow/setup/layer_rc.tcl``
       was the per-micron fit with every layer's resistance x1.33 and
       capacitance x0.92, run r16's block-wide ratios. On run r23 the
       extracted-to-estimated driver-to-sink resistance was 1.19 on
       single-load nets and 1.57 above 64 loads on per-micron values, while
       per micron every layer agreed with extraction within 0.4%, so the
       table described the block's fanout mix and not its layers.
     - medium
     - The flow SDC limits fanout to 16 and design repair splits nets over
       100 um at placement, after the tree and at global route. The table is
       fitted per layer on run r24, whose nets keep those limits: a common
       x1.303 on M2, M3, M4 and M6, x1.172 on M5, none on M7 (267 sinks),
       M1, M8, M9 and on capacitance (doc/specification.rst, Timing
       correlation).
     - ``flow/setup/fit_grt_rc.py --classes`` on r23 and r24 (spread over
       fanout and span classes 31% on r23, 10.2% within the limits on r24);
       run ``r25``: route correlation passes, 0 of 500 paths beyond 5% (mean
       +2.31%, worst +4.12%), against 8 of 500 on ``r23``
   * - RV-08
     - Group-table entries are scattered. In run r23 the ECO split entry 2's
       allocation-clock leaf twice, with twins 100 um apart, and seven of the
       eight correlation misses ended in entry 2.
     - medium
     - The entries are not held together. Page and asid of one entry already
       lie together, and the list, translation and fill-time fields lie in
       bit slices beside the 32-to-1 readers they feed; a fence that held
       the entries together cost 38% more placed wire and 118 ps of setup.
       The nets that span an entry, its load enable and gated clocks, are
       split where they are built instead: by the fanout limit of RV-07,
       and after the tree by a leaf split that keeps each leaf's sinks
       within 20 um of their centroid.
     - runs/trial-fence.rst (r23: entries 202 to 228 um of half-perimeter,
       fence -110.6 ps at placement); r24 (the split on its tree, worst
       clock pin 90.5 to 61.6 ps at SS with placement parasitics);
       run ``r25``: the tree split 94 leaves' sinks, the ECO placed no clock
       twin (27 on ``r23``), sign-off's clock slew is 30.1 ps at TT (46.5 on
       ``r23``), and no correlation path of entry 2 is beyond 5%
   * - RV-09
     - The ECO does the earlier stages' work. On r23, 70 ps were lost from
       global route to the routed block, and the ECO added 35 cells (27
       clock twins, 7 data-slew buffers, one port-skew buffer) and 48 delay
       cells, so the block was routed twice, and it swapped five flavours on
       one of the 500 worst paths.
     - medium
     - RV-07 and RV-08 bring the estimate and the tree to what the route
       gives, so that the ECO's own edits find less to do. The ECO's
       port-skew step still adds cells, since its own limit (45 ps) lies
       under sign-off's 58.8 ps, but only the nets that its edits change are
       routed again; the rest of the block keeps the flow's route
       (doc/specification.rst, Timing closure on the routed block).
     - run ``r25``: 15.9 ps lost from global route (+80.0) to the routed
       block (+64.1); the ECO added 7 cells (5 port-skew buffers for
       registers 45.5 to 47.4 ps early, 2 data-slew buffers), 37 delay cells
       and 3 flavour swaps for hold, none to SLVT (``r23``: 35 cells, 48
       delay cells, 12 swaps), and changed one cell on one of the 500
       correlation paths; sign-off setup +68.6 ps at SS (``r23`` +24.7);
       run ``r35``: the ECO added 20 cells and took one out, routed 98 of the block's nets again in one round (37 minutes of detailed route against 66 for the whole block in ``r33``), and took setup from +1.2 ps on extraction to +10.2 ps at sign-off

A read of release 1.1 found three faults in the miss path and two in the
flow and the release. The mended miss-path rules were then reviewed as the
plan was, given only the requirements, the plan and the mended rules, and
the review found four more (RV-15 to RV-18).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-10
     - A full bank serves its misses out of order. With a new page of one
       bank offered every cycle and the walker answering every walk in 6
       cycles, the oldest miss was still unanswered after 3,953 cycles
       while 1,075 later misses of its bank were answered. The held slot
       went to whichever miss of the bank next reached the head of the
       ring, and a miss written back goes behind misses accepted after it.
     - high
     - Per-bank tickets: a miss takes a ticket when first written back, and
       only the miss with its bank's ticket 0 may take the held slot or
       allocate (doc/specification.rst, Miss path). A per-bank mark
       alone was not enough: the ring turns, so the marked miss at the head
       when the slot frees is not the oldest.
     - ``test=bank`` (full-bank stream at walker latency 6 and 18, every
       wait within 276 and 348 cycles); the protocol model's order
       assertion
   * - RV-11
     - A faulting group and every group filled after it wait without
       bound. With a lookup of the faulting page every cycle and
       ``rsp_ready`` at 1 in one cycle of two, late hits took every miss
       slot that the drain left for them, the drain never read, and 31 of
       44 requests of two groups were unanswered 5,000 cycles after the
       fill.
     - high
     - While a group is drained or a filled group waits, a late hit is
       written only if it leaves a miss-class slot free.
     - ``test=fills`` (a faulting group of 40 and a group of 4 under late
       hits, ``rsp_ready`` at 1 in one of two, two of three, 50% and 70% of
       cycles); the protocol model's drain-wait assertion
   * - RV-12
     - A filled group's age wraps. After a stall of 65,600 cycles on
       ``rsp_ready`` with ``AGE_LIMIT`` at 4095 and a hit offered every
       cycle, 3 of a group's 12 responses left only about 4,030 cycles
       later, behind the hits, because the 16-bit age had wrapped under
       the limit.
     - medium
     - An over-limit flag per filled group, set by a scan of one group a
       cycle and held until the group is freed, carried by every response
       the group writes into the miss class. Only woken groups' flags raise
       the priority.
     - ``test=age`` (all 12 responses within 2 *N* + 32 cycles of the
       stall's end)
   * - RV-13
     - The ECO put cells that are not on the clock-cell list into the
       tree: run ``r25`` has five ``BUFx2`` port-skew buffers ahead of
       leaf buffers of the miss queue. The tree builder's dummy loads are
       off the list too (348 inverters in run ``r26``).
     - medium
     - The port-skew step takes the smallest buffer of the clock-cell list
       (``BUFx4``), the tree is built without dummy loads, and
       ``make check-cells`` walks the clock network from ``clk_core`` and
       fails on any buffer or inverter off the list.
     - ``make check-cells`` on every run; ``make check-cells-bad`` (a
       ``BUFx2`` ahead of one clock pin, the check fails and names it)
   * - RV-14
     - Release 1.1's commit does not sign off as it stands. At c392b41,
       ``runs/signoff.csv`` holds run ``r23``'s figures, so ``make
       signoff`` there fails the record check, and the release tags named
       in the README are not in the repository.
     - medium
     - A release is named by a commit that holds its own
       ``runs/signoff.csv`` and whose ``make signoff`` gives SIGNOFF PASS,
       never by a tag.
     - the README's release table
   * - RV-15
     - Ticket refusal reorders a bank. With a ticket refused while it would
       equal the oldest-ticket pointer, the tickets of written-back misses
       that merge or hit late stay between that pointer and the next ticket
       while an older ticket lives. A refused miss goes round without a
       ticket, and a younger miss that reaches the head first takes an
       earlier ticket and the freed entry. With the held page's ten copies
       written back and merged, and a new page of the bank offered every 3
       to 7 cycles, 15 of 24 variants walk a pair of pages out of
       acceptance order on RTL 229bef8.
     - medium
     - A miss's ticket is the number of misses of its bank that hold one,
       and every higher ticket of its bank is lowered by one when a ticketed
       miss leaves, so the tickets are 0 to the count less one and one is
       never refused (doc/specification.rst, Miss path).
     - order of a full bank after merged write-backs (testbench task
       ``merged_writeback_order``: the held page's copies written back and
       merged, then new pages of the bank, which walk in acceptance order);
       the protocol models' order assertion and their invariants that each
       bank's tickets are 0 to its count less one and follow age
   * - RV-16
     - The drain's kept slot holds only if the drain and a late hit decide
       on the same count. With a registered ``issue_room``, the late hit
       would take one of two free slots each time and the drain would not
       read.
     - medium
     - Both decisions are taken on the miss-class count at the start of the
       cycle, as the specification now states.
     - ``test=fills`` (fault under late hits)
   * - RV-17
     - A drained group's over-limit flag raised the priority of other
       groups' responses over hits, though the specification counts a
       group's age only until its last response has left.
     - low
     - Only woken groups' flags raise the priority; a drained group's flag
       marks only its late hits.
     - ``test=age``
   * - RV-18
     - Flags ignore a raised ``AGE_LIMIT``. A group flagged under a limit of
       8 keeps its responses ahead of hits after the limit is raised to
       4095.
     - low
     - None. The interface states that a group or response found over the
       limit stays so until it has left.
     - doc/interface.rst, Response port
