# Timing ECO on the routed block, with extracted parasitics: resize and buffer what the
# routed timing still misses, move only the new and resized cells, and route only the nets
# whose pins changed. Reads 5_3_fillcell.odb and writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/eco_worst_paths_before.rpt

# cells and their nets as routed
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set before_nets([$inst getName]) $nets
}

remove_fillers
global_route -start_incremental

# Setup with the delay cells barred, then hold with them freed. The passes are bounded so
# that the stage ends in a known time; whatever is left is read at sign-off.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ECO_MAX_PASSES) -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
       && [lindex $before($name) 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)]
       && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set dirty [$net getName] 1
    }
  }
}
foreach name [array names before_nets] {
  if { [$block findInst $name] eq "NULL" } {
    foreach net_name $before_nets($name) {
      set net [$block findNet $net_name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set dirty $net_name 1
      }
    }
  }
}
set changed 0
foreach net_name [dict keys $dirty] {
  set net [$block findNet $net_name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: [llength $locked] cells held, $changed nets routed again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
