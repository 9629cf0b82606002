# GRT_ODB=.../5_1_grt.odb LAYER_RC=<the table the run used> SPEF_OUT=grt_estimate.spef \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 [GEOMETRY_OUT=grt_geometry.tsv] \
#   openroad -no_init -exit flow/setup/grt_spef.tcl
# Writes the parasitics that estimate_parasitics -global_routing builds on a global-route
# database, for flow/setup/fit_grt_rc.py, and with GEOMETRY_OUT each net's pin spread and
# guide length per layer, which fit_grt_rc.py --geometry sorts the nets by.

foreach name {GRT_ODB LAYER_RC SPEF_OUT PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "grt_spef: set $name"
    exit 1
  }
}
foreach name {GRT_ODB LAYER_RC} {
  if { ![file isfile $::env($name)] } {
    puts stderr "grt_spef: no file $::env($name)"
    exit 1
  }
}
set libraries [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*]
if { [llength $libraries] == 0 } {
  puts stderr "grt_spef: no slow-corner Liberty under $::env(PLATFORM_DIR)"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(GRT_ODB)
source $::env(LAYER_RC)
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
if { ![file isfile $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0 } {
  puts stderr "grt_spef: $::env(SPEF_OUT) not written"
  exit 1
}
puts "grt_spef: wrote $::env(SPEF_OUT)"

if { ![info exists ::env(GEOMETRY_OUT)] || $::env(GEOMETRY_OUT) eq "" } {
  exit 0
}

# net geometry
set block [ord::get_db_block]
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]] } {
    lappend routing_layers [$layer getName]
  }
}
set output $::env(GEOMETRY_OUT)
set stream [open $output.tmp w]
set columns {net type fanout hpwl_um reach_um}
foreach layer $routing_layers {
  lappend columns ${layer}_um
}
puts $stream [join $columns "\t"]
set written 0
set guided 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ni {SIGNAL CLOCK} } {
    continue
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers [list $x $y]
    } else {
      lappend sinks [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { [$bterm getIoType] eq "INPUT" } {
      lappend drivers $point
    } else {
      lappend sinks $point
    }
  }
  set pins [concat $drivers $sinks]
  if { [llength $pins] == 0 } {
    continue
  }
  set xs [lsort -integer [lmap pin $pins { lindex $pin 0 }]]
  set ys [lsort -integer [lmap pin $pins { lindex $pin 1 }]]
  set hpwl [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]

  # a net without exactly one driver has no reach
  set reach -
  if { [llength $drivers] == 1 } {
    lassign [lindex $drivers 0] x0 y0
    set reach 0
    foreach sink $sinks {
      lassign $sink x y
      set reach [expr { max($reach, abs($x - $x0) + abs($y - $y0)) }]
    }
    set reach [format %.3f [ord::dbu_to_microns $reach]]
  }

  # A guide covers whole gcells, so its run is its long side less its short one (gcell
  # centre to centre). Guides that only carry a via or a pin's access come to zero.
  foreach layer $routing_layers {
    set length($layer) 0
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if { ![info exists length($layer)] } {
      continue
    }
    set box [$guide getBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    incr length($layer) [expr { abs($width - $height) }]
  }
  if { [llength [$net getGuides]] > 0 } {
    incr guided
  }
  set row [list [$net getName] $type [llength $sinks] [format %.3f [ord::dbu_to_microns $hpwl]] $reach]
  foreach layer $routing_layers {
    lappend row [format %.3f [ord::dbu_to_microns $length($layer)]]
  }
  puts $stream [join $row "\t"]
  incr written
}
close $stream
if { $guided == 0 } {
  puts stderr "grt_spef: no net of $::env(GRT_ODB) has a route guide"
  file delete $output.tmp
  exit 1
}
file rename -force $output.tmp $output
puts "grt_spef: wrote $output, $written nets, $guided with guides"
