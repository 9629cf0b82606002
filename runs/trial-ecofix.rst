trial-ecofix: new cells for port skew and slew in the ECO
=========================================================

Trial ``trial-ecofix`` (flow variant ``r10c``) runs the ECO on run r10's
routed block before its ECO (``5_3_fillcell.odb``, the block that r10pre and
r11 start from) with ``flow/eco_fixes.tcl`` added, at 7 threads, then the
flow's finish and GDS steps. The ECO's files are those of the working tree
between commits 7f9b231 and the commit that records r11, with the hold margin
still 5 ps and no port-buffer resizing; both changed after this trial (below).

What the new procedures did on the extracted block (slow corner):

- port skew: 416 port registers (400 functional, and each scan chain's first
  and last flop); they came from -71.9 ps to +45.8 ps of the mean arrival
  (396.4 ps). The two leaves of the pending buffer's write clock that carry the
  early ones each took two BUFx2 ahead of their input, in two rounds: -71.9,
  -54.7, then -37.5 ps;
- clock-pin slew: 7 leaves had a pin over 60 ps (worst 75.2 ps,
  ``u_miss_queue.g_ring[11].stored[43]``, whose leaf spans 49 um; the rest
  are group-table entry clocks and one leaf of the register clock), and each
  took a twin of its buffer for its far half of sinks;
- data slew: 8 nets with a pin over 288 ps (among them ``net7757``, a BUFx24
  with 56 loads along a 55 um column) took 11 BUFx6f;
- after these 22 cells the timer's worst slack read -1,096.85 ps and its TNS
  -168 ns, while its worst path read +19.8 ps; with all arrivals found again
  (``sta::arrivals_invalid``, now in ``flow/eco.tcl``) it read +19.83 ps and
  hold -11.77 ps. A first launch without that step was stopped in its setup
  repair.

Then: 14 cells to SLVT; hold repair put in 18 buffers (hold margin 5 ps); 40
cells new, resized or moved; the whole block routed again (29,142; 8,364;
7,199; 443; 47; 28; 27; 24; then 1 violation for nine passes: an M2 spacing
to an obstruction at (102.587, 120.726) um, on ``net7667``, beside the notch's
west edge); no antenna violation. On the new route: setup +13.94 ps, hold
-4.11 ps; swaps took 7 cells to SLVT and 2 to a slower flavour, to +18.99 ps,
hold unchanged. The flow's final report read hold -6.01 ps at the fast corner
(``u_age_matrix.older[444]`` to the scan input of ``older[344]``, a direct
shift path) and one slew violation, 325.3 ps at ``scan_out_7_buffer/Y`` (a
BUFx2 beside its port, 305.5 ps before the route).

Changes after this trial, in the ECO that made run r12: hold is repaired to
12 ps before the route whenever the block is routed again (``ECO_HOLD_MARGIN``;
10 ps reached 36 endpoints of r10's routed block and 15 ps 282); a port's own
buffer whose output is over 288 ps takes a BUFx6f in place.

This trial had no sign-off run.
