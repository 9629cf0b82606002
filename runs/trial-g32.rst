trial-g32: first synthesis and placement
========================================

The first full-size synthesis and placement, at ``GROUPS`` = 32 on the RTL of
commit 038b90a, in a 189.1 x 150.4 um box sized from a hand estimate of the
scan netlist. It was run to count cells and predict the placed count before
``GROUPS`` is set, as the specification requires.

Synthesis (slang front end, ABC at 1,176 ps, LVT first) gave 34,503 cells,
9,399 of them flops and 152 clock gates, and 12,256 um2 with the macros'
Liberty area. After the scan swap, global placement with timing-driven repair
and detailed placement, 35,644 instances were placed (taps excluded).
Detailed placement reported a worst slack of +10 ps at SS.

Two more syntheses of the same RTL gave 40,289 cells at ``GROUPS`` = 40 and
46,178 at 48, about 730 cells per group. The clock tree and hold repair still
have to come: the SRAMs have 1,272 input pins that need hold buffers at the
fast corner, and the shift paths of 9,400 or more scan flops need hold repair
too, so about 6,000 cells are expected after placement. ``GROUPS`` = 32 would
then give about 42,000 placed instances and 40 about 48,000, so ``GROUPS`` was
set to 40 (commit 141d402).

Not run: clock tree, routing, sign-off timing.
