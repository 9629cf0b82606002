r32: the dense-ticket RTL with the layer RC fitted on run r28
============================================================

Run r32 is ``make signoff SIGNOFF_RECORD=--record`` at commit cca733a on a
clean checkout, at 12 threads (06:58 to 10:29, stopped). Its RTL is the dense-ticket
miss queue (145664b), its layer RC table the one fitted on run r28
(runs/correlation-r28.rst). The flow keeps the clock tree out of repair at
global route and has no design repair after the tree (runs/r29.rst). Make
ran the own checks beside the sign-off command.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r28
     - r32
   * - detailed placement, worst setup (ps)
     - -26.0
     - +22.2
   * - tree stage, hold buffers
     - 397
     - 1,595 (1,116 on scan shift paths, ``make hold-classes``)
   * - global route before repair, setup / hold (ps)
     - -7.3 / -0.1
     - -117.7 / -28.2
   * - global route after repair, setup / hold (ps)
     - +39.4 / +10.1
     - +36.3 / +10.5
   * - global route overflow
     - none
     - 119 (6 H, 7 V), in the gcells at the notch's inner corner
   * - detailed route
     - 0 violations, 20 min
     - 11 violations at the notch's inner corner, 42 min
   * - ECO
     - 0 violations
     - whole block routed again: 36 violations from its fourth pass to its
       nineteenth, where the run was stopped

The worst global-route paths before repair run from ``u_miss_queue.head``
through the group-table compare into the miss queue's ring, as in run r29's
look ahead (runs/r29.rst). The launching head register's clock arrives up to
150 ps after the capturing ring register's. The head register's bits are
spread over the group table that they feed, and the leaf split after the
tree gives a far bit a twin leaf at the end of a long wire. Setup repair at
global route took 1,064 passes to reach +36.3 ps. The tree stage's 1,595 hold
buffers, four times run r28's, most likely come from the same wider spread of
clock arrivals along the scan chains, which was not measured.

The detailed route left eleven violations (shorts, spacing and end-of-line
rules on M2 and M4 to M7) within 0.3 um of the notch's inner corner at
(102.6, 112.86), where wires meet the notch's routing obstructions. The rows
there are cut, so no cell stands at the corner, but global route had already
put 119 overflowing crossings into the gcells of the notch next to it. The
cause is where the placer put the nets that reach round the corner, which a
keep-out of rows does not govern.

Result
------

The ECO found one endpoint short of setup and added 12 cells for port
skew, clock slew and data slew, so it routed the whole block again from its
guides. Its detailed route held at 36 violations from the fourth pass to the
nineteenth (128 in the seventeenth), and the run was stopped there at 10:29,
so that the session's work could land. The run reached no GDS, sign-off and
the own checks did not run, and route correlation was not measured on this
layout. The ECO's violations were not located, since the route wrote no
report before it was stopped.

What the next run needs: room for the nets that reach round the notch's inner
corner, judged at global route (no overflow in the notch's gcells) before a
detailed route is started, and a look at the head register's clock arrival
against the ring's after the leaf split.
