r15: the run of record repeated at the pinned thread count
==========================================================

Run r15 is ``make final`` on a second clean checkout of commit 78c5859 at the
pinned 12 threads, started 37 minutes after run r14 and run beside it, so
that from the tree on both shared the machine's 15 cores. Its databases were
compared with r14's by SHA-256:

.. list-table::
   :header-rows: 1

   * - database
     - r14 and r15
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - identical
   * - ``5_1_grt.odb``
     - different files; the same worst slacks before repair (-27.04 ps,
       hold -22.42 ps) and the same routed result below
   * - ``5_2_route.odb``
     - identical (the same violation counts pass by pass, 29,890 to 1)
   * - ``5_4_eco_routed.odb``, ``5_4_eco.odb``, ``6_1_fill.odb``
     - identical (the ECO's log gives the same figures line for line, and
       its route the same single violation)
   * - ``scan_chains.tsv``
     - identical

Only the global route's database differs as a file, and everything after it
is the same, so the flow repeats exactly at the pinned thread count, with
another run sharing the machine. The sign-off command was not run on r15,
because its final fill database is r14's, byte for byte.
