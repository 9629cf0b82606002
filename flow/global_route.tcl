# Global route that may end with overflow, run through the flow's run target in place of its own
# step: that step's later incremental routes drop the routes when overflow is left (EST-0005 in
# run r7), so this one allows congestion in every route it makes.
source $::env(SCRIPTS_DIR)/load.tcl
# port budgets are read again once the global routes' parasitics are in (flow/port_budgets.tcl)
source [file join [file dirname [info script]] port_budgets.tcl]
port_budgets_load 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] sram_clock.tcl]

# tracks beside the notch that hold a wire but no via are obstructed (flow/notch_tracks.tcl)
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] notch_tracks.tcl]
notch_track_blocks [ord::get_db_block]

# Routing capacity by layer. The platform keeps a quarter of every layer from M2 to M7 (its
# FASTROUTE_TCL, set at the floorplan, which placement reads). Here M2 and M3, which carry the
# cells' pins and their access, keep 0.30, M4 and M5 0.20, and M6 and M7, with no pin access
# and 20% and 4% usage in run r32, 0.10. Nets between the L's two arms turn at the notch's
# inner corner, and with a quarter kept on M6 and M7 the router cut 119 crossings through the
# notch's gcells next to it (run r32). On r32's tree-stage database this split gave no
# overflow, and the same route at the platform's 0.25 gave 94 (four threads; runs/r33.rst).
# The values stay in the database, so the ECO's incremental routes use them too.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
port_budgets_read
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout input_pins} \
  -digits 1 > $::env(REPORTS_DIR)/grt_worst_paths_pre_repair.rpt

# The tree stays as built through the repairs below: without this, setup repair gave five
# buffers on one root-to-leaf branch their SLVT twin, off the clock-cell list (run r28).
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] && ![$master isSequential] && ![$master isBlock] } {
      lappend tree_cells [$iterm getInst]
    }
  }
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
puts "global route: [llength $tree_cells] clock tree cells kept out of repair"

# Repair with global-route parasitics. The placement estimate of the tree stage misses long
# and high-fanout nets by up to 230 ps (run r8 at placement), so the tree's margin alone does
# not hold. Setup first with the delay cells barred, then hold with them freed.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(FLOW_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

repair_timing_helper -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout input_pins} \
  -digits 1 > $::env(REPORTS_DIR)/grt_worst_paths.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
