r4: GROUPS 32 in the resized outline
====================================

Run r4 takes commit d6aa585 (``GROUPS`` = 32, box 194.994 x 154.98 um) through
the clock tree and part of the post-tree repair, at 8 threads in
``build/flow`` and then, for the tree, 6 threads in ``build/runs/r4``.

.. list-table::
   :header-rows: 1

   * - figure
     - r2 (ff508fb, GROUPS 40)
     - r4 (d6aa585, GROUPS 32)
   * - synthesized cells
     - 50,642
     - 43,317
   * - placed cells at detailed placement, taps excluded
     - about 51,900
     - 44,594
   * - SLVT share at detailed placement
     - 
     - 11.6%
   * - WNS at detailed placement, flow report (ideal clocks)
     - -54.5 ps
     - -99.6 ps
   * - WNS at detailed placement, func, own timing script
     - 
     - -53.1 ps, 211 endpoints below zero
   * - post-tree repair, worst slack against the 20 ps margin
     - -69.6 ps at pass 20
     - -127 ps at the start, -13 ps after 190 passes

At placement every endpoint below zero started at the miss-queue head. The
worst ran through the group-table compare, the late hit, the drain's slot
check for a late hit (``issue_room``) and the drain's start into the age
matrix's ready flags and the group states::

    Startpoint: u_miss_queue.head[18]$_DFFE_PP_
    Endpoint: u_age_matrix.ready[28]$_SDFF_PP0_
    -99.57   slack (VIOLATED)

Commit 9f796e0 takes the late hit out of that check: the drain keeps the last
free slot whenever a miss is at the queue head, a registered signal.

The post-tree repair of r4 reached -13 ps and then stayed there, on the test
enable of a clock gate (``u_lookup.u_read_gate.u_cell/SE``). The flow times
``scan_en`` as a free input at the crossbar's 530 ps, and its tree reaches
about 10,000 scan-enable and gate test pins. In ``func`` it is constant and in
``shift`` it has 6 ns, so the flow mode of the SDC now gives it the whole cycle
(commit 164cb5c). The run was stopped there, since its netlist was already
superseded. Not reached: global route and later stages.
