set flow_dir [file dirname [info script]]
source $flow_dir/outline.tcl
source $flow_dir/clock_relocate.tcl
set block [ord::get_db_block]

# No cell in the last 1.08 um before the edge cells on the notch's west edge. Each of run r9's
# two full routes left one M2 line end 13 nm from the notch there, on a net that reached a cell
# in the last sites before the edge cells. Under the notch, the rows already stop 1.08 um short.
lassign [notch_origin $block] notch_x notch_y
set edge $notch_x
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [string match PHY_EDGE_ROW_* [$inst getName]] && [$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box xMin] < $edge } {
    set edge [$box xMin]
  }
}
odb::dbBlockage_create $block [expr { $edge - [ord::microns_to_dbu 1.08] }] $notch_y $edge \
  [[$block getDieArea] yMax]

# wide leaves split, then leaf clock buffers to the middle of their sinks
# (flow/clock_relocate.tcl), then legalize
source $flow_dir/eco_fixes.tcl
clock_split_leaves
clock_relocate
detailed_placement

# scan chains in clock-leaf order, before any hold buffer
source $flow_dir/scan_reorder.tcl

# Port budgets count from the mean clock arrival, which exists only now: read the
# constraints again with the tree built. SDC_FILE is gone by this stage, hence CONSTRAINTS_FILE.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# No design repair here: on the dense-ticket netlist, repair_design crashed in this session
# (signal 11 in dbNetwork::findFlatDbNet, driver 28,000 of 49,000) whenever make ran with
# another set of variables, and it mends only a few long nets, which global route's own
# design repair splits anyway (runs/r29.rst).
set_dont_use $::env(DONT_USE_CELLS)

# Setup with the delay cells barred. Each pass of this repair takes about 20 s at this size, so
# it takes on the worst fifth of the endpoints, for at most 150 passes: run r2's unbounded repair
# was at pass 90 of 2,746 endpoints after half an hour.
repair_timing_helper -setup -repair_tns 20 -max_passes 150

# Hold repair alone may use the delay cells: they are freed for this call and barred again,
# so that no later setup or design repair picks them.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)

# legalize what repair moved
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
