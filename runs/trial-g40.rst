trial-g40: placement at GROUPS = 40
===================================

The trial placement of the RTL at commit 141d402 (``GROUPS`` = 40), with
the box sized by ``scripts/size_outline.py`` from that scan netlist: 7,143
um2 of cells, about 87 um2 of taps and 7,022 um2 of macros give 54.07% of a
26,359 um2 L in a 196.344 x 156.060 um box. The notch starts at (117.828,
101.520).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 40,289
   * - placed instances (taps excluded)
     - 41,257
   * - taps
     - 4,260
   * - SLVT share
     - 11.6%
   * - WNS, TNS at detailed placement (SS, ideal clocks)
     - -4.5 ps, -9.9 ps
   * - global placement runtime (4 threads)
     - about 10 minutes

The worst path runs from the miss-queue head through the group-table
compare and the late-hit decision to the read enable of a pending-buffer
payload SRAM (``placed_timing.txt``). It is 4.5 ps short against 35 ps of
uncertainty and the SRAM's 50 ps setup, which is inside the -59 ps allowed at
this stage. The group table sits in the north part of the L and along the
rows above the pending-buffer band, as planned (``placement.png``, coloured by
unit: group table red, age matrix salmon, miss queue pale, pending buffer
and drain blue, lookup and request input green, SRAMs dark blue, notch
hatched).

A trial global route of this placement (no clock tree, M2 to M7 at the
platform's 0.25 adjustment) ended with no overflow, after 21 extra iterations
and 11 minutes, at 25.9% usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              468023        171558           36.66%             0 /  0 /  0
   M3              662646        241045           36.38%             0 /  0 /  0
   M4              515278        160249           31.10%             0 /  0 /  0
   M5              553704        115908           20.93%             0 /  0 /  0
   M6              479185        104411           21.79%             0 /  0 /  0
   M7              463277         19308            4.17%             0 /  0 /  0
   Total          3142113        812479           25.86%             0 /  0 /  0

The clock tree of this database was started and stopped: its repair, at an 80
ps margin, worked through 1,578 endpoints for over half an hour without
lifting any to the margin (the margin was lowered to 20 ps, see ``r1``).
Hold was not run.
