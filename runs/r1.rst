r1: first run of the committed flow towards GDS
===============================================

The first run of the committed flow end to end (``make final``), on commit
cfa8d3d: ``GROUPS`` = 40, the outline of 196.992 x 156.6 um from
``scripts/size_outline.py``, the core one row inside the die, and the stage
margins of ``flow/setup/margins.tsv`` with 20 ps at the tree and at global
route. It ran at 8 threads under ``build/runs/r1``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 40,289
   * - placed instances (taps excluded)
     - 41,319
   * - SLVT share at global placement
     - 11.5%
   * - WNS, TNS at detailed placement (SS, ideal clocks)
     - -31.7 ps, -872 ps
   * - global placement (timing and routability driven)
     - 950 s

The placement is 27 ps worse than trial-g40's on the same RTL, because the
floorplan changed under it (core one row inside the die, SRAM pins on track,
the pending-buffer columns moved). The worst path again runs from the
miss-queue head through the group-table compare into the pending buffer
(``u_pending_buffer.read_pair``). The picture is ``placement.png``.

Clock tree
----------

Right after the tree, before any repair, the flow reported::

    cts final report_wns
    wns max -241.11
    Clock clk_core
     416.92 source latency u_request_in.head_valid$_SDFF_PP0_/CLK ^

Every one of the worst endpoints is the enable pin of a clock gate:
``u_miss_queue.g_ring[*].u_ring_gate`` and the read gates of the pending
buffer. The flops sit about 400 ps into the tree, and a clock gate sits about
200 ps higher up, so a gate's enable must arrive about 200 ps before the flops
it feeds would need their data. The miss queue's ring and head gates take
their enables from the group-table decision of the same cycle (pop, hold,
requeue), which is the longest path in the block. The post-tree repair then
resizes along those paths one endpoint at a time: after 220 passes the worst
slack was -58 ps with 908 endpoints short of the margin.

Cause and fix: the late enables belong in the data path, not in the clock
gate. Commit ff508fb opens the miss queue's head, ring and held-slot gates and
the group table's allocation and tail gates on registered state alone (a head
present, a miss arriving, the entry free or waiting) and moves the exact
decision into a load enable, so the decision gets the whole cycle. The SRAM
read gates keep the per-access gating. Run r2 checks the change.

Not reached at the time of this record: global route, detailed route, GDS,
and the sign-off run.
