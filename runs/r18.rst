r18 and r20: the layer RC scaled to the global-route estimate, and two ECO fixes
===============================================================================

Run r18 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit c340039 in the workspace at the pinned 12 threads (3 h 45 min to the
end of sign-off, 4 h 35 min with the own checks). Its one change against run
r16 is the layer RC table, scaled to r16's global-route estimate by
``flow/setup/fit_grt_rc.py``. Sign-off failed on two items that the ECO left,
and commit e822a9d fixes both in ``flow/eco_fixes.tcl``. Run r20 is
``make signoff`` at e822a9d in a checkout of its own, restarted from r18's
databases through ``5_3_fillcell.odb``. Commits d3e79ea and e822a9d change
only the ECO step and its settings, so nothing before the ECO was run again.
Run r19 was the same restart with the first fix only. It was stopped during
its ECO route when r18's second failure was read. r16 stays the clean run of
record, because r20 is a stage restart and not a clean checkout.

Cause and fix
-------------

Timing r16's five correlation misses through the same pins at global route
and at the end showed that the cell delays agree within a few ps. The error
is in the wire delay of long, high-fanout nets. On ``net11476`` (a BUFx16f
with 75 loads) the estimate read 23.6 ps to ``_71394_/B`` and extraction
41.1 ps, with nearly the same net capacitance (65.8 against 63.6 fF). Across
the block, the extracted driver-to-sink resistance was 1.33 times the
estimate's, summed over 68,194 sinks, and the ratio grew from 1.13 on
single-load nets to 1.45 above 64 loads. The total wire resistance of the
same nets agreed within 2%, so the per-micron values are right. It is the
detailed route's trees that reach the sinks along longer paths. The
estimate's net capacitance read 1.09 times extraction. The new table scales
every layer by those two ratios. Timed on r16's own databases it predicted
1 miss of 500 (+5.86%, on a path with an ECO cell) and a mean of +0.86%.

r18 did not bear that out. With the scaled table the flow repaired to its
new estimate, and the distribution came back with its mean at -1.78% and
seven unchanged paths just beyond the limit. The per-sink spread, which one
factor per layer cannot follow, sets the figure. This was the third attempt,
so the miss stays in ``signoff/pending`` with its three attempts.

Sign-off's two failures on r18 were both left by the ECO:

- ``scan_in_5_buffer/A`` read 320.7 ps against 320. A tree-stage hold cell on
  ``scan_in[5]`` drove that one load 46 um away. The data-slew step had found
  the net but placed no buffer, because a net with one group of loads keeps
  that group on its driver. A nearest group beyond the 25 um span now gets a
  buffer beside the driver.
- eight clock pins read up to 74.7 ps at TT against 60. The clock-slew twin of
  group-table entry 25's and entry 2's leaves took the east sinks, and the
  west sinks, 40 to 58 um from the buffer, stayed on it. A leaf is now split
  again while the far group left to its buffer lies more than 20 um from it
  on average (``ECO_CLOCK_TWIN_REACH_UM``). On r20 the ECO placed 27 twins
  (r18 14).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r16
     - r18 (r20 the same through the fill cells)
   * - placement
     - 2,981 buffers in 798 nets at design repair
     - 2,915 buffers in 777 nets
   * - tree and its repair
     - +57.2 ps; hold +14.8 ps with 1,312 delay cells
     - +61.7 ps (setup repair 1,280 s); hold +15.0 ps with 1,661 delay
       cells
   * - global route
     - -20.8 and hold -2.8 ps before repair, +51.0 and +10.5 after (3,733 s)
     - no overflow, 555,439 um; +13.5 and hold -8.5 ps before repair, +80.1
       and +10.5 after (2,129 s, 11 delay cells)
   * - detailed route
     - 0 violations after 8 passes (73 min)
     - 0 violations after 5 passes (37 min)
   * - routed block
     - +14.0 ps, hold -1.2 ps
     - +10.2 ps, hold +2.6 ps

.. list-table::
   :header-rows: 1

   * - ECO and sign-off
     - r16
     - r18
     - r20
   * - ECO cells
     - 19 for skew and slew, 35 delay cells
     - 20 (one port-skew buffer, 14 twins, 5 data-slew buffers), 45 delay
       cells, 12 flavour swaps (5 to SLVT, 7 to a slower flavour)
     - 35 (one port-skew buffer, 27 twins, 7 data-slew buffers), 48 delay
       cells, 12 flavour swaps (5 to SLVT, 7 to a slower flavour)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 26 passed; electrical (320.7 ps at
       ``scan_in_5_buffer/A``) and clocks (74.7 ps at TT)
     - SIGNOFF PASS, 29 passed (the record check against r16's figures
       included)
   * - setup SS, hold FF
     - +26.7, +5.2 ps
     - +25.2, +10.7 ps
     - +24.7, +9.4 ps
   * - clock slew TT, port skew SS
     - 50.2, 42.9 ps
     - 74.7 (fail), 34.1 ps
     - 46.5, 33.7 ps
   * - power, drop VDD and VSS
     - 41.9 mW; 0.88%, 0.83%
     - 41.8 mW; 0.96%, 0.85%
     - 41.8 mW; 0.96%, 0.85%
   * - placed cells, SLVT
     - 47,943, 13.3%
     - 48,098, 13.0%
     - 48,116, 13.0%
   * - route correlation
     - 5 of 500 beyond 5%, mean -1.60%, 130 paths with ECO cells
     - 8 of 500, mean -1.78%, 1 path with ECO cells
     - 8 of 500, mean -1.87%, 1 path with ECO cells
   * - largest stage loss (fp, place, cts, grt)
     - 410.2, 4.3, 30.0, 59.2 ps
     - 393.8, -13.4, 25.3, 57.7 ps
     - 391.9, -10.8, 20.1, 51.9 ps

Scan shift, four-state, cells and floorplan pass on r18 and r20. The
correlation lines of r20::

    endpoints mean error  mean |error| worst error beyond 5% not found cells changed result
    500            -1.87%       1.90%       +9.18% 8         0         1             FAIL
    u_group_table.g_entry[2].page[19]$_DFFE_PP_/D                      970.2    1039.6   -6.68%  none
    u_group_table.g_entry[23].u_fill_gate.u_cell/ENA                   873.8     800.3   +9.18%  0 added, 0 removed, 5 changed

The ECO now changes one of the 500 paths, against 130 on r16 (RV-02). The
paths of group-table entry 2 moved from about -5% on r18 to -6.7% on r20,
with no cell of theirs changed, so the second twins and the ECO's route
moved their wires. That was not timed pin by pin.

Not run
-------

No views were written from r18 or r20, and no layout picture was taken. r20
has not been repeated from a clean checkout of e822a9d. That run is what
closure and release 1.0 need.
