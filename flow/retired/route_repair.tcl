# Retired: not part of the flow, the build or CI. It ran as the stage 5_5_repair at commit
# a426e01 (make final there), on run r26's routed database, which made run r27 (runs/r27.rst):
# the router violations cleared, but setup, hold, slew and port skew broke. The flow now keeps
# the notch's corner clear at placement, builds the tree without dummy loads and reads the port
# budgets again on each stage's parasitics (flow/port_budgets.tcl); the hold miss at the fill
# port came from the tree stage's reference register, which the written SDC kept, not from the
# ECO's port-skew buffers as the text below supposes.
#
# Last repair of the routed block, ahead of the flow's finish. Reads 5_4_eco.odb and writes
# 5_5_repair.odb, routed again only where something below changed.
#
# Router violations. In run r26 both routes (the flow's and the ECO's) left ten shorts and
# spacing violations within 1 um of the notch's inner corner (102.6, 112.86 um), where the
# group-table compare gates stand densest and the nets to the walker and fill pins turn the
# corner; twenty passes of each router did not clear them. Cells within REPAIR_CLEARANCE_UM of a
# violation move out by legalisation against a blockage, so their pins no longer crowd it.
#
# Clock cells. The tree builder hangs dummy loads (clkload*) of any inverter on its leaves, and
# on run r26 348 of them were off the clock-cell list. Each takes the list's cell of its kind
# and drive, or the nearest larger one.
#
# Hold at the ports. The port budgets count from the mean clock arrival, which the ECO's
# port-skew buffers move after the constraints were read: on run r26 sign-off read 34 input
# paths 37 to 53 ps short of hold (fill_data to u_fill_in.fill_compare) where the ECO read
# +8 ps. The constraints are read again on the routed tree and hold is repaired on them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]

# the report of the last route on this database: the ECO's when it routed again
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if { ![file exists $report] } {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
}
if { ![file exists $report] } {
  puts "Error: route repair: no router report in $::env(REPORTS_DIR)"
  exit 1
}

# violation boxes, grown by the clearance
set clearance [ord::microns_to_dbu $::env(REPAIR_CLEARANCE_UM)]
set boxes {}
set stream [open $report]
while { [gets $stream line] >= 0 } {
  if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2] } {
    lappend boxes [list [expr { [ord::microns_to_dbu $x1] - $clearance }] \
      [expr { [ord::microns_to_dbu $y1] - $clearance }] \
      [expr { [ord::microns_to_dbu $x2] + $clearance }] \
      [expr { [ord::microns_to_dbu $y2] + $clearance }]]
  } elseif { [string match "violation type:*" $line] || [string match "*srcs:*" $line]
             || [string trim $line] eq "" } {
    continue
  } else {
    puts "Error: route repair: unparsed line in $report: $line"
    exit 1
  }
}
close $stream
puts "route repair: [llength $boxes] violations in [file tail $report]"

remove_fillers
global_route -start_incremental

# clock cells off the list, by their place in the tree
set clock_cells $::env(CTS_BUF_LIST)
lappend clock_cells {*}$::env(CLOCK_INVERTERS)
proc listed_twin { name cells } {
  regexp {^([A-Z]+)x([0-9p]+)} $name - kind drive
  set drive [string map {p .} $drive]
  set best ""
  set best_drive 1e9
  set largest ""
  set largest_drive -1
  foreach cell $cells {
    if { ![regexp {^([A-Z]+)x([0-9p]+)f?_} $cell - cell_kind cell_drive] || $cell_kind ne $kind } {
      continue
    }
    set cell_drive [string map {p .} $cell_drive]
    if { $cell_drive >= $drive && $cell_drive < $best_drive } {
      set best $cell
      set best_drive $cell_drive
    }
    if { $cell_drive > $largest_drive } {
      set largest $cell
      set largest_drive $cell_drive
    }
  }
  return [expr { $best ne "" ? $best : $largest }]
}
set swapped {}
set nets [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { ![regexp {^(ICG|BUF|INV|CKINV)} $name] } {
      continue
    }
    if { ![string match ICG* $name] && $name ni $clock_cells } {
      set twin [listed_twin $name $clock_cells]
      if { $twin eq "" } {
        puts "Error: route repair: no listed cell for $name ([$inst getName])"
        exit 1
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      lappend swapped $inst
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "route repair: [llength $swapped] clock cells swapped to the clock-cell list"

# hold on the constraints read again, with this block's extraction
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/5_4_eco.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_5_repair.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
  >@ stdout 2>@ stderr
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
report_worst_slack -max
report_worst_slack -min
set before_hold [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) 1
}
if { [sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) } {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_GUARD) -verbose
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

if { [llength $boxes] == 0 && [llength $swapped] == 0 && [llength [$block getInsts]] == $before_hold } {
  global_route -end_incremental -allow_congestion
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/5_5_repair.odb
  exit 0
}

# cells that touch a grown box move out of it, with the swapped and new cells
set moved {}
foreach inst $swapped {
  lappend moved $inst
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { [$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2 } {
      lappend moved $inst
      break
    }
  }
}
set moved_names [dict create]
foreach inst $moved {
  dict set moved_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_names [$inst getName]]
       && [info exists placed_before([$inst getName])] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages {}
foreach box $boxes {
  lappend blockages [odb::dbBlockage_create $block {*}$box]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "route repair: [llength $moved] cells moved out of [llength $boxes] boxes"

# as in the ECO, every signal net loses its wires and keeps its guide
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# the stock step's arguments, as the ECO gives them
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_5_repair_drc.rpt -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$drt_args
if { [repair_antennas] } {
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log

filler_placement $::env(FILL_CELLS)
orfs_write_db $::env(RESULTS_DIR)/5_5_repair.odb
