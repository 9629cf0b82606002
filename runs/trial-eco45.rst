trial-eco45: the ECO at a 45 ps setup margin
============================================

This trial runs the committed ``flow/eco.tcl`` (slew and capacitance repair,
setup repair without new buffers, hold repair, then the whole block routed
again from its guides) on run r9's routed database before r9's own ECO
(``5_3_fillcell.odb``), with ``ECO_SETUP_MARGIN=45`` on make's command line, in
flow variant ``corner2`` at 10 threads, and then the flow's finish report. It
was not streamed to GDS and no sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - figure
     - r9 (ECO at 10 ps, with buffering, no slew repair)
     - trial-eco45
   * - repair on extracted parasitics
     - setup -38.5 to +10.1 ps: 43 cells resized, 1 cloned; 13 hold buffers
     - slew: 3 nets, 2 buffers; setup -38.5 to +45.0 ps: 230 cells resized
       (174 of them to a faster flavour), 1 cloned, 12 pin swaps; 18 hold buffers
   * - detailed route of the whole block
     - 49.6 minutes, 1 violation after twenty passes
     - 52.9 minutes, 1 violation after twenty passes (29,382; 8,412; 7,398;
       556; 85; 12; 7; 7; then 1)
   * - flow's final report (SS, extracted)
     - -32.0 ps, TNS -1,099.5 ps on 137 endpoints; hold met
     - -19.0 ps, TNS -43.0 ps on 4 endpoints; hold met

The worst endpoint is now ``u_walk_port.walk_data[37]`` (from
``u_group_table.walk_read[1]``). The violation left is again an M2 line end 13
nm from the notch's west edge, at (102.59, 116.18) on a clock net of the group
table's entries: each of the three full routes of this netlist has left
exactly one, on a net that reaches a cell in the last sites before the edge
taps. The committed flow now uses the 45 ps margin.
