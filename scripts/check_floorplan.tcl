# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB set to a placed database
# (default: the base flow's 3_3_place_gp.odb) and REQUIRE_SCAN_CHAINS=1 once chains must exist.
# Prints one FAIL line per failure and exits 1 on any.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/outline.tcl

# flow settings: the environment of a make run, else flow/config.mk
proc flow_setting { name } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  set config [open $::project_dir/flow/config.mk]
  set value ""
  while { [gets $config line] >= 0 } {
    if { [regexp "^\\s*(export\\s+)?$name\\s*\[:?\]?=\\s*(\\S.*?)\\s*$" $line -> export value] } {
      break
    }
  }
  close $config
  if { $value eq "" } {
    error "$name is set neither in the environment nor in flow/config.mk"
  }
  return $value
}

foreach name {NOTCH_WIDTH_FRACTION NOTCH_HEIGHT_FRACTION TARGET_UTILIZATION MAX_ROUTING_LAYER} {
  set ::env($name) [flow_setting $name]
}

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# interiors overlap; shapes that only touch do not
proc overlaps { box llx lly urx ury } {
  return [expr { [$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly }]
}

proc is_flop { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop { master } {
  return [regexp {^SDF} [$master getName]]
}

proc is_sram { master } {
  return [expr { [$master getType] eq "BLOCK" }]
}

proc area_of { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] }]
}

# cells, taps and macros over the L
proc utilization { block } {
  lassign [notch_origin $block] notch_x notch_y
  set core [$block getCoreArea]
  set l_area [expr { double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y) }]
  set used 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      set used [expr { $used + [area_of [$inst getMaster]] }]
    }
  }
  return [expr { 100.0 * $used / $l_area }]
}

if { [info exists ::env(CHECK_DB)] } {
  set check_db $::env(CHECK_DB)
} else {
  set check_db $project_dir/build/flow/results/asap7/kittiwake_trq/base/3_3_place_gp.odb
}
if { ![file exists $check_db] } {
  fail "no database $check_db"
  exit 1
}
read_db $check_db
puts "Checking $check_db"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [notch_origin $block] notch_x notch_y
set notch [list $notch_x $notch_y [$core xMax] [$core yMax]]
set min_row [ord::microns_to_dbu 14.0]
puts "Notch from [um $notch_x] [um $notch_y] to [um [$core xMax]] [um [$core yMax]]"

set placed_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
    incr placed_cells
  }
}

# utilization at the floorplan, from this run's floorplan database when this one is later
set floorplan_db [file join [file dirname $check_db] 2_floorplan.odb]
if { $placed_cells == 0 || ![file exists $floorplan_db] } {
  set floorplan_utilization [utilization $block]
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set floorplan_utilization [utilization [[$floorplan getChip] getBlock]]
  odb::dbDatabase_destroy $floorplan
}
set target $::env(TARGET_UTILIZATION)
puts [format "Utilization of the L: %.2f%% at the floorplan, %.2f%% here" $floorplan_utilization [utilization $block]]
if { abs($floorplan_utilization - $target) > 2.0 } {
  fail [format "utilization at the floorplan is %.2f%%, not %s%% +-2" $floorplan_utilization $target]
}

# notch: no row, cell, pin, wire, via or grid shape, and its blockages in place
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] {*}$notch] } {
    fail "row [$row getName] enters the notch"
  }
}
# global placement leaves cells off the rows and a few over the notch's edge, which the
# legalizer removes; those count only once every cell stands on a site
set row_site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
    lassign [$inst getLocation] x y
    if { ($x - [$core xMin]) % [$row_site getWidth] || ($y - [$core yMin]) % [$row_site getHeight] } {
      set legal 0
      break
    }
  }
}
set unlegalized 0
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [overlaps [$inst getBBox] {*}$notch] } {
    if { $legal || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      fail "instance [$inst getName] lies in the notch"
    } else {
      incr unlegalized
    }
  }
}
if { $unlegalized } {
  puts "Cells not legalized yet that overlap the notch: $unlegalized"
}
set notch_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
       && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] } {
    set notch_blocked 1
  }
}
if { !$notch_blocked } {
  fail "no hard placement blockage covers the notch"
}
for { set level 1 } { $level <= 9 } { incr level } {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M$level" && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
         && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no M$level routing obstruction covers the notch"
  }
}

# supply shapes: M8 and M9, M5 over an SRAM, M1 and M2 rails, and vias with the
# landing pads of their stacks (under a micron on each side)
set srams {}
foreach inst [$block getInsts] {
  if { [is_sram [$inst getMaster]] } {
    lappend srams $inst
  }
}
# a strap may pass the macro's edge by 0.2 um to enclose a via to M8
proc over_sram { box srams } {
  set slack [ord::microns_to_dbu 0.2]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    if { [$box xMin] >= [$sram_box xMin] - $slack && [$box xMax] <= [$sram_box xMax] + $slack
         && [$box yMin] >= [$sram_box yMin] - $slack && [$box yMax] <= [$sram_box yMax] + $slack } {
      return 1
    }
  }
  return 0
}
set micron [ord::microns_to_dbu 1.0]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set in_notch 0
  set misplaced {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [overlaps $box {*}$notch] } {
        incr in_notch
      }
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set pad [expr { [$box getDX] < $micron && [$box getDY] < $micron }]
      set fits [expr { $layer in {M8 M9} || $pad
                       || ($layer in {M1 M2} && [$box getWireShapeType] eq "FOLLOWPIN")
                       || ($layer eq "M5" && [over_sram $box $srams]) }]
      if { !$fits } {
        lappend misplaced "$layer [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
  if { $in_notch } {
    fail "$in_notch shapes of [$net getName] lie in the notch"
  }
  if { [llength $misplaced] } {
    fail "[llength $misplaced] shapes of [$net getName] are off the supply layers, first at [lindex $misplaced 0]"
  }
}

# signal wires: below the top routing layer and out of the notch
set max_layer $::env(MAX_ROUTING_LAYER)
if { $max_layer ne "M7" } {
  fail "MAX_ROUTING_LAYER is $max_layer, not M7"
}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set bad_layer ""
  set in_notch 0
  while { [$paths getNextPath $path] } {
   while { [$paths getNextShape $path_shape] } {
    set shape [$path_shape cget -shape]
    set layer [$shape getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level } {
      set bad_layer [$layer getName]
    }
    set box [$shape getBox]
    if { [$box xMin] < [lindex $notch 2] && [$box xMax] > $notch_x
         && [$box yMin] < [lindex $notch 3] && [$box yMax] > $notch_y } {
      incr in_notch
    }
   }
  }
  if { $bad_layer ne "" } {
    fail "net [$net getName] is routed on $bad_layer"
  }
  if { $in_notch } {
    fail "net [$net getName] has $in_notch wire or via shapes in the notch"
  }
}
puts "Routed signal nets: $routed"

# rows of at least 14 um, with a tap each
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    lappend taps [$inst getBBox]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < $min_row } {
    fail "row [$row getName] at [um [$box xMin]] [um [$box yMin]] is [um [$box dx]] um long"
  }
  set tapped 0
  foreach tap $taps {
    if { [$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] } {
      set tapped 1
      break
    }
  }
  if { !$tapped } {
    incr untapped
  }
}
if { $untapped } {
  fail "$untapped rows have no tap cell"
}

# srams: R0 or MY, on the manufacturing grid, inside the L, flush with the core edge (less
# than a row from it, for pins on track) or 14 um off it
set grid [$tech getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  if { [$sram getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "SRAM $name is [$sram getPlacementStatus], not fixed"
  }
  if { [$sram getOrient] ni {R0 MY} } {
    fail "SRAM $name is [$sram getOrient], not R0 or MY"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "SRAM $name at [um [$box xMin]] [um [$box yMin]] is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
       || [$box yMax] > [$core yMax] || [overlaps $box {*}$notch] } {
    fail "SRAM $name is outside the L core"
  }
  set east_edge [expr { [$box yMax] > $notch_y ? $notch_x : [$core xMax] }]
  set north_edge [expr { [$box xMax] > $notch_x ? $notch_y : [$core yMax] }]
  foreach side {west south east north} gap [list [expr { [$box xMin] - [$core xMin] }] \
      [expr { [$box yMin] - [$core yMin] }] [expr { $east_edge - [$box xMax] }] \
      [expr { $north_edge - [$box yMax] }]] {
    if { $gap >= $row_height && $gap < $min_row } {
      fail "SRAM $name is [um $gap] um from the $side core edge, neither flush nor 14 um off"
    }
  }
  foreach other $srams {
    if { $other ne $sram && [$other getName] > $name && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      fail "SRAMs $name and [$other getName] overlap"
    }
  }
}
if { [llength $srams] != 9 } {
  fail "[llength $srams] SRAMs, not nine"
}

# pins on their sides, on M4 or M5
set pin_sides {
  req_* west
  rsp_* west
  clk_core west
  rst_n west
  walk_* notch_west
  fill_* notch_south
  scan_* south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side ""
  foreach {pattern pin_side} $pin_sides {
    if { [string match $pattern $name] } {
      set side $pin_side
      break
    }
  }
  if { $side eq "" } {
    fail "port $name has no side"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if { [llength $boxes] == 0 } {
    fail "port $name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    switch $side {
      west {
        set on_side [expr { [$box xMin] == [$die xMin] }]
      }
      south {
        set on_side [expr { [$box yMin] == [$die yMin] }]
      }
      notch_west {
        set on_side [expr { [$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMax] <= [$die yMax] }]
      }
      notch_south {
        set on_side [expr { [$box yMax] == $notch_y && [$box xMin] >= $notch_x && [$box xMax] <= [$die xMax] }]
      }
    }
    if { !$on_side } {
      fail "port $name at [um [$box xMin]] [um [$box yMin]] is off the [string map {_ {'s }} $side] edge"
    }
    if { $layer ni {M4 M5} } {
      fail "port $name is on $layer, not M4 or M5"
    }
  }
}

# scan chains: scan_in[i] through scan flops to scan_out[i], every flop in one chain
proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}
# scan inputs and output ports that a net reaches through repeaters
proc scan_sinks { net depth } {
  set sinks {}
  if { $net eq "NULL" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend sinks [list flop $inst]
    } elseif { [is_repeater $master] && $depth < 8 } {
      lappend sinks {*}[scan_sinks [output_net $inst] [expr { $depth + 1 }]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend sinks [list port $bterm]
    }
  }
  return $sinks
}

set flop_count 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_flop $master] } {
    incr flop_count
    if { ![is_scan_flop $master] } {
      incr plain_flops
    }
  }
}
if { $plain_flops } {
  fail "$plain_flops of $flop_count flops are not scan flops"
}

set stitched 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port ne "NULL" && [llength [scan_sinks [$port getNet] 0]] } {
    incr stitched
  }
}
set require_chains [expr { [info exists ::env(REQUIRE_SCAN_CHAINS)] && $::env(REQUIRE_SCAN_CHAINS) }]
if { $stitched == 0 } {
  puts "Scan chains are not stitched yet"
  if { $require_chains } {
    fail "scan chains are required but not stitched"
  }
} else {
  set in_chain [dict create]
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port eq "NULL" } {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    while { 1 } {
      set sinks [scan_sinks $net 0]
      if { [llength $sinks] != 1 } {
        fail "chain $chain reaches [llength $sinks] scan inputs or ports after $length flops, not one"
        break
      }
      lassign [lindex $sinks 0] kind object
      if { $kind eq "port" } {
        if { [$object getName] ne "scan_out\[$chain\]" } {
          fail "chain $chain ends at port [$object getName]"
        }
        break
      }
      if { [dict exists $in_chain [$object getName]] } {
        fail "chain $chain reaches [$object getName] a second time"
        break
      }
      dict set in_chain [$object getName] $chain
      incr length
      set net [output_net $object]
    }
    puts "Scan chain $chain: $length flops"
  }
  set unchained [expr { $flop_count - [dict size $in_chain] }]
  if { $unchained } {
    fail "$unchained of $flop_count flops are in no scan chain"
  }
}

# cell density by region: west band, tlb band, pending band, notch corner (the rest of the L)
if { $placed_cells == 0 } {
  puts "Cells are not placed yet, so no density by region"
} else {
  set tlb_west [$core xMax]
  set tlb_east [$core xMin]
  set pending_top [$core yMin]
  foreach sram $srams {
    set box [$sram getBBox]
    if { [[$sram getMaster] getName] eq "fakeram_256x128" } {
      set tlb_west [expr { min($tlb_west, [$box xMin]) }]
      set tlb_east [expr { max($tlb_east, [$box xMax]) }]
    } else {
      set pending_top [expr { max($pending_top, [$box yMax]) }]
    }
  }
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set regions [list \
    "west band" [list [list $core_x0 $core_y0 $tlb_west $core_y1]] \
    "TLB band" [list [list $tlb_west $core_y0 $tlb_east $notch_y]] \
    "pending band" [list [list $tlb_east $core_y0 $core_x1 $pending_top]] \
    "notch corner" [list [list $tlb_east $pending_top $core_x1 $notch_y] [list $tlb_west $notch_y $notch_x $core_y1]]]

  proc rect_overlap { box llx lly urx ury } {
    set dx [expr { min([$box xMax], $urx) - max([$box xMin], $llx) }]
    set dy [expr { min([$box yMax], $ury) - max([$box yMin], $lly) }]
    return [expr { $dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0 }]
  }

  set total_cells 0.0
  set total_free 0.0
  foreach {region rects} $regions {
    set free($region) 0.0
    set cells($region) 0.0
    foreach rect $rects {
      lassign $rect llx lly urx ury
      set free($region) [expr { $free($region) + double($urx - $llx) * ($ury - $lly) }]
      foreach sram $srams {
        set free($region) [expr { $free($region) - [rect_overlap [$sram getBBox] $llx $lly $urx $ury] }]
      }
    }
    set total_free [expr { $total_free + $free($region) }]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni {CORE CORE_WELLTAP} || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set area [area_of $master]
    set total_cells [expr { $total_cells + $area }]
    foreach {region rects} $regions {
      set inside 0
      foreach rect $rects {
        lassign $rect llx lly urx ury
        if { $x >= $llx && $x < $urx && $y >= $lly && $y < $ury } {
          set inside 1
        }
      }
      if { $inside } {
        set cells($region) [expr { $cells($region) + $area }]
        break
      }
    }
  }
  set average [expr { $total_cells / $total_free }]
  puts [format "Cell density of the block: %.1f%%" [expr { 100 * $average }]]
  foreach {region rects} $regions {
    set density [expr { $cells($region) / $free($region) }]
    puts [format "  %-13s %6.1f%% of %8.1f um2 free (%.2f of the block's)" $region \
      [expr { 100 * $density }] [expr { $free($region) / 1e6 }] [expr { $density / $average }]]
    if { $density > 1.5 * $average } {
      fail [format "%s density %.1f%% is over 1.5 times the block's %.1f%%" $region \
        [expr { 100 * $density }] [expr { 100 * $average }]]
    }
  }
}

if { $failures } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
