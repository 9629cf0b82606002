r27: a route repair stage after the ECO, taken out again
==========================================================

Run r27 is ``make signoff`` at commit a426e01 on run r26's build folder: the
flow's databases through the ECO were r26's (their inputs unchanged), and
make ran only the new stage ``flow/route_repair.tcl``, the finish and
sign-off, at 12 threads (20:10 to 21:15). The stage read r26's
``5_4_eco.odb`` and:

- swapped the tree's 348 dummy loads off the clock-cell list to the list's
  cell of their kind and drive (INVx2 and INVx3 to INVx4, CKINVDCx10 and x11
  to CKINVDCx8, other flavours to LVT);
- read the constraints again on the routed tree with its own extraction
  (hold -42.7 ps, 93 endpoints) and inserted 84 hold buffers;
- moved the 402 cells within 1.5 um of the ten router violations out of
  their way (largest move 4.6 um);
- routed the whole block again from the incremental global route, which
  ended with a congestion warning (GRT-0115).

Result
------

The route ended with no violation after 4 passes, and sign-off passed
routing and LVS, but failed slack, clocks and electrical::

    FAIL  electrical  slew/func/SS: 176 pins over; worst _75247_/A 1.488 ns (at most 0.32)
    FAIL  slack       setup/func/SS: -0.68969 ns, u_group_table.walk_read[1] to u_walk_port.walk_data[25]; 5670 of 20117 endpoints miss
                      hold/func/SS: -0.17565 ns, u_group_table.g_entry[0].page[5] to g_entry[20].page[26]/SI; 575 endpoints miss
    FAIL  clocks      port_skew/func/SS/clk_core: 0.17483 ns (at most 0.0588), u_fill_in.fill_compare[41] at 0.5793, mean 0.4045

The routed wire grew from 509,194 to 515,833 um. The worst slew is on
``net12464``, 15 loads driven by a BUFx5 at (105.2, 92.6) um, far from the
moved cells. The incremental global route gave the nets of the swapped,
moved and new cells guides with congestion allowed, and the detailed route
followed them; the long clock and data detours are the likely cause, not
confirmed. The project's own checks were not run to the end.

The stage was taken out of the flow (the commit after a426e01), so the flow is
r26's again. What it was meant to mend stays open: the router violations at
the notch's inner corner, the dummy loads off the clock-cell list, and hold
at the fill port counted from the finished tree's mean arrival. A mend at
their cause needs a new placement (room at the notch's inner corner) and a
tree built with dummy loads from the list or none.
