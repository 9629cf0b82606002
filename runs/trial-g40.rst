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

Not yet run on this database at the time of this record: clock tree, global
route (overflow), hold.
