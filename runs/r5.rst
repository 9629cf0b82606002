r5: the tree of the drain fix
=============================

Run r5 takes commit 9f796e0 through placement and the clock tree at 8 threads.
The tree was then built again without the post-tree repair, in
``build/runs/r5cts``, to read every endpoint below zero at once.

.. list-table::
   :header-rows: 1

   * - figure, func at SS
     - detailed placement, ideal clocks
     - right after the tree, before repair
   * - WNS
     - -28.1 ps
     - -153.6 ps
   * - TNS
     - -2,634 ps
     - -175,587 ps
   * - endpoints below zero
     - 234
     - 3,225
   * - worst hold (slow corner)
     - 
     - -85.2 ps

The flow's own report read -63.0 ps at detailed placement. Every failing
endpoint after the tree starts at the miss-queue head: 1,683 end in the group
table, 1,205 in the miss queue (the ring write of a requeue), 265 in the pending
buffer and 72 in the response arbiter, 8 of those on clock-gate enables. The
worst is the enable of a miss-class slot gate, fed by the late hit::

    u_miss_queue.u_head_gate.u_cell/GCLK   351.59
    u_miss_queue.head[20]$_DFFE_PP_/CLK    469.21
    ...
    u_response_arbiter.g_miss_slot[7].u_gate.u_cell/ENA   1486.04 arrival
    u_response_arbiter.g_miss_slot[7].u_gate.u_cell/CLK   1410.23
    -153.55   slack (VIOLATED)

The tree has about 470 ps of insertion delay, with delay buffers in the root
to balance the gated branches, and the miss-queue head is launched through
its own gate and three levels of buffers. Commit 164cb5c opens the miss-class
slot gates on registered state. The rest is the one-cycle compare-and-allocate
path, which is left to the post-tree repair; in run r4 that repair took a
similar start (-127 ps) to -13 ps. Not reached: the repair, global route and
later stages.
