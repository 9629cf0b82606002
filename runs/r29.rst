r29 to r31: the tree stage's design repair crashes on the dense-ticket netlist
===============================================================================

Run r29 is ``make signoff SIGNOFF_RECORD=--record`` at commit 216b493 on a
clean checkout, at 12 threads, the first layout of the dense-ticket RTL
(145664b) with the layer RC fitted on run r28. Synthesis, floorplan and
placement passed, and detailed placement read better than run r28's:

.. list-table::
   :header-rows: 1

   * - detailed placement
     - r28
     - r29
   * - worst setup slack (ps)
     - -26.0
     - +22.2
   * - setup TNS (ps)
     - -993.6
     - 0

The tree stage then stopped four minutes in, inside the design repair that
``flow/post_cts.tcl`` ran after the tree::

    28000 |     +0.0% |       0 |       6 |             5 |     21457
    Signal 11 received
     2# sta::dbNetwork::net(sta::Term const*) const
     3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     4# rsz::RepairDesign::repairDriver(...)
    Command terminated by signal 11

Run r30, the same command on a second clean checkout of 216b493, stopped at
the same driver, and its log matched r29's line for line up to the crash.
``make cts`` alone on r29's build ran the same stage from the same placement
to its end. ``make cts SIGNOFF_RECORD=--record`` on r30's build crashed
again. The repair's own figures are identical in every attempt until the
crash, so the fault is OpenROAD's: it reads freed or stray memory, and
whether that crashes depends on the variables that make passes down, which
move the process's heap. It was not traced further.

Fix
---

Commit cca733a takes the design repair out of the tree stage. In the
attempt that passed it inserted 17 buffers on 16 long nets and resized one
cell; global route's design repair splits long nets as well. Run r31 ran the
tree stage of cca733a with the same make variables as r29 (``make cts
SIGNOFF_RECORD=--record``) past the point of the crash into setup repair,
where a 20-minute time-out of the trial stopped it. Run r32, the run of
record, is ``make signoff SIGNOFF_RECORD=--record`` at cca733a on a clean
checkout (runs/r32.rst).

After the passing ``make cts``, r29's build went on (``make signoff`` again,
at lower priority) as a look ahead of r32. Its global route read -106.5 ps
before repair and +13.0 ps after 750 passes of setup repair, where it was
stopped so that r32 had the cores. It is no run of record.

Before r29, a trial of the same RTL and layer RC (``make cts`` and global
route at 6 threads, stopped during global route's repair so that r29 had
the cores) gave the same placement. Its global route read -106.5 ps before
repair, on paths from ``u_miss_queue.head[44]`` through the group-table
compare into the miss queue's ring, where run r28 read -7.3 ps. On those
paths the launching register's clock arrives 501 ps after the clock port
and the capturing ring register's at 354 ps. The head register's bits are
spread over the group table that they feed, and ``clock_split_leaves`` gave
``head[44]`` a twin leaf of its own at the end of a long wire.
