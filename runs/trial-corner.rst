trial-corner: a placement blockage at the notch's inner corner
==============================================================

Run trial-corner was ``make signoff SIGNOFF_RECORD=--record`` on a clean
checkout of commit 860ceb6 at 12 threads, started at 21:57. That commit kept
cells out of a 6 um square around the notch's inner corner by a hard
placement blockage, which ``POST_TAPCELL_TCL`` added after the taps. The run
stopped in detailed placement, 13 minutes in::

    PHY_EDGE_ROW_416_Right_2330
    ...
    TAP_TAPCELL_ROW_427_3523
    [ERROR DPL-0033] detailed placement checks failed.

The detailed placer's check counts a fixed cell inside a placement blockage as
a failure, and the taps and edge cells of the rows under the square were
placed before the blockage. The next commit, 4fc31d9, cuts those rows before
the taps instead (``flow/floorplan.tcl``), so that no cell, tap or edge cell
stands in the square. Run r28 is that commit's run. The trial's
placed database was not kept or read.
