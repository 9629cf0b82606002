trial-pins: walker and fill pins spread along the notch edges
=============================================================

This trial takes run r8's synthesized netlist and floorplan script with the
walker and fill pins of commit 8657797 through placement, the clock tree and a
global route without repair (the first part of ``flow/global_route.tcl``), in
``build/flow`` under the flow variant ``corner``, at 8 threads (placement), 3
threads (tree and global route), beside run r8's detailed route.

In run r8 the 153 walker and fill pins stood four tracks (0.192 um) apart from
1 um off the notch's inner corner, so the walk and fill registers were pulled
into the corner, and detailed route stalled there. Here each set starts 6 um
from the corner with ten tracks (0.48 um) between pins.

.. list-table::
   :header-rows: 1

   * - figure (same netlist and outline)
     - r8
     - trial-pins
   * - WNS, TNS at detailed placement, flow report (ideal clocks)
     - -57.4 ps, -24,578 ps
     - -8.3 ps, -36.0 ps
   * - cells in the 20 um window centred on the corner, at placement
     - 779 cells, 2,961 pins, 37% of the L's area in the window
     - 1,063 cells, 3,900 pins, 55%
   * - after the post-tree repair (placement parasitics)
     - +26.2 ps setup, +14.7 ps hold, 5,632 hold buffers
     - +22.0 ps setup, +14.2 ps hold, 5,612 hold buffers
   * - global route after the tree (SRAM clock buffers added, no repair)
     - 249 units of overflow, 5.5 minutes
     - no overflow, 1.1 minutes
   * - setup, hold at global route before repair
     - -204.8 ps, -70.7 ps
     - -38.7 ps, -8.8 ps

The timing at placement improved by almost 50 ps, since the fill and walk
registers now sit along the edges rather than all at the corner. The corner
itself holds more cells than before, because the placer filled the room that
the pins left, yet global route after the tree ends without overflow, and the
setup estimate at global route is 166 ps better than r8's. The trial was not
taken through the repair at global route or detailed route, so whether detailed
route converges at the corner is not known yet.
