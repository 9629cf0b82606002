# Port budgets count from the mean clock arrival, which exists only now: read the
# constraints again with the tree built. SDC_FILE is gone by this stage, hence CONSTRAINTS_FILE.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# setup with the delay cells barred
repair_timing_helper -setup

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
