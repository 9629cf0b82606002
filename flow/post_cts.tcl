# Port budgets count from the mean clock arrival, which exists only now: read the
# constraints again with the tree built. SDC_FILE is gone by this stage, hence CONSTRAINTS_FILE.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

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
