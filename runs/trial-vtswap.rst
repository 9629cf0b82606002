trial-vtswap: flavour swaps on trial-eco45's routed block
==========================================================

Trial ``trial-vtswap`` starts from the routed database of ``trial-eco45``
(flow variant ``corner2``: run r9's routed block, the ECO at a 45 ps margin and
its full route, ``runs/trial-eco45.rst``). It loads that ``5_route.odb`` with
the parasitics that its final report extracted (``6_final.spef``, read for the
slow and the fast corner), runs ``vt_swap_setup 10 15 15`` from
``flow/vt_swap.tcl`` (commit 58f8d59) and writes ``5_route.odb`` again; the
flow's finish and GDS steps then ran unchanged (``make flow-do-finish
flow-do-gds FLOW_VARIANT=corner2``). The database was not routed again: a swap
to the SLVT twin keeps the cell's layout, pins and wires.

Flow figures (SS, extracted):

- before: setup -19.01 ps (TNS -43.0 ps, 4 endpoints), hold +5.03 ps;
- one round: 73 endpoints within 15 ps, 80 combinational cells to SLVT, none
  refused for hold slack under 15 ps; a second round found no endpoint within
  15 ps of failing;
- after: setup +15.99 ps, TNS 0, hold +5.03 ps. The same call with a 10 ps
  margin swapped 39 cells, also to +15.99 ps (the worst endpoint left has no
  cell to swap).

Sign-off
--------

``signoff run`` on this GDS, from a copy of ``signoff/kittiwake_trq.toml``
whose three ``[files]`` paths name the ``corner2`` results (so its name is
``corner2``, and the check ``record`` fails for want of a row; not recorded),
at ``-j 5``, about 42 minutes::

    SIGNOFF FAIL corner2 (not signed off): 25 passed; failed: routing, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - r9
     - trial-vtswap
   * - slack
     - setup func SS -32.0 ps (137 endpoints)
     - pass: setup func SS +16.0 ps (``u_miss_queue.head[48]`` to
       ``u_group_table.g_entry[30].list_tail[7]``), TT +277.6 ps, FF +362.0 ps;
       hold +15.3 ps SS, +11.1 ps TT, +5.0 ps FF, in both modes
   * - routing
     - 1 router violation (M2 spacing at the notch's west edge)
     - 1: M2 spacing of ``clknet_3_1_0_u_group_table.g_entry[4].alloc_clock``
       to the notch's obstruction at (102.594, 116.181)
   * - clocks
     - clock slew at TT 95.4 ps on 123 pins; port skew 70.4 ps on 2
     - clock slew at TT 91.6 ps on 102 of 9,399 pins
       (``u_fill_in.fill_compare[94]``); port skew at SS 70.2 ps against
       58.8 on 2 of 416 port registers (``u_pending_buffer.payload_word[17]``
       at 0.3171 ns, mean 0.3873 ns)
   * - electrical
     - slew over on 8 pins at SS, 6 at TT, 42 at FF
     - slew over the 0.32 ns limit on 10 pins at TT (worst 0.3292 ns,
       ``_65750_/A2``) and 16 at FF (0.3499 ns), in both modes; none at SS
   * - drc, lvs
     - pass
     - pass
   * - power, ir
     - 41.8 mW; 1.40% VDD, 1.64% VSS
     - 41.8 mW; drop 1.64% (11.5 mV)
   * - every other check
     - pass or not applicable
     - pass or not applicable (``record`` aside, as above)

What it shows: the setup that the ECO's full route loses is taken back by
flavour swaps on the routed block, with no new route, and sign-off agrees with
the flow's figure to the picosecond (+15.99 ps in both). The other open items
are those of the tree and the route, which this trial did not change; run
r10 takes them on from the tree.
