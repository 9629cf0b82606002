# ROUTED_ODB=.../5_route.odb RUN=runs/NAME PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#   LAYER_RC=build/setup/layer_rc.tcl openroad -no_init -exit flow/setup/fit_layer_rc.tcl
# LAYER_RC is the table that the run used. The result goes to LAYER_RC_OUT, by default
# flow/setup/layer_rc.tcl, which setup.mk then prefers to the first set.
# flow/setup/fit_grt_rc.py then scales the fitted table to the global-route estimate.

foreach name {ROUTED_ODB RUN PLATFORM_DIR LAYER_RC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "fit_layer_rc: set $name"
    exit 1
  }
}
set generator [file normalize [info script]]
if { [info exists ::env(LAYER_RC_OUT)] } {
  set output $::env(LAYER_RC_OUT)
} else {
  set output [file join [file dirname $generator] layer_rc.tcl]
}
set minimum_share 0.005
set minimum_length 2.0

proc solve { matrix vector } {
  set size [llength $vector]
  for { set i 0 } { $i < $size } { incr i } {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for { set column 0 } { $column < $size } { incr column } {
    set pivot $column
    for { set row [expr { $column + 1 }] } { $row < $size } { incr row } {
      if { abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column]) } {
        set pivot $row
      }
    }
    if { abs([lindex $matrix $pivot $column]) < 1e-30 } {
      error "fit_layer_rc: singular system at column $column"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for { set row 0 } { $row < $size } { incr row } {
      if { $row == $column } {
        continue
      }
      set factor [expr { [lindex $matrix $row $column] / [lindex $matrix $column $column] }]
      for { set k $column } { $k <= $size } { incr k } {
        lset matrix $row $k [expr { [lindex $matrix $row $k] - $factor * [lindex $matrix $column $k] }]
      }
    }
  }
  set result {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend result [expr { [lindex $matrix $i $size] / [lindex $matrix $i $i] }]
  }
  return $result
}

# least squares over the chosen layers; the others enter with their old value
proc fit { samples layers fixed old } {
  upvar $old prior
  set size [llength $layers]
  set matrix {}
  set vector {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend matrix [lrepeat $size 0.0]
    lappend vector 0.0
  }
  foreach sample $samples {
    lassign $sample value lengths
    foreach layer $fixed {
      set value [expr { $value - $prior($layer) * [dict get $lengths $layer] }]
    }
    for { set i 0 } { $i < $size } { incr i } {
      set length_i [dict get $lengths [lindex $layers $i]]
      if { $length_i == 0 } {
        continue
      }
      lset vector $i [expr { [lindex $vector $i] + $length_i * $value }]
      for { set j 0 } { $j < $size } { incr j } {
        lset matrix $i $j [expr { [lindex $matrix $i $j] + $length_i * [dict get $lengths [lindex $layers $j]] }]
      }
    }
  }
  return [solve $matrix $vector]
}

# length-weighted error of the estimate against extraction
proc estimate_error { samples layers values } {
  upvar $values per_layer
  set weighted 0.0
  set squares 0.0
  set total 0.0
  foreach sample $samples {
    lassign $sample value lengths
    set estimate 0.0
    set length 0.0
    foreach layer $layers {
      set estimate [expr { $estimate + $per_layer($layer) * [dict get $lengths $layer] }]
      set length [expr { $length + [dict get $lengths $layer] }]
    }
    if { $value <= 0 } {
      continue
    }
    set error [expr { ($estimate - $value) / $value }]
    set weighted [expr { $weighted + $length * $error }]
    set squares [expr { $squares + $length * $error * $error }]
    set total [expr { $total + $length }]
  }
  return [list [expr { 100.0 * $weighted / $total }] [expr { 100.0 * sqrt($squares / $total) }]]
}

# any kit Liberty sets the units that the tables are written in (kohm, fF, um)
read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_*_SS_nldm_*.lib*] 0]
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the table the run used, which also sets the via resistance that extraction takes
source $::env(LAYER_RC)
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]] } {
    lappend routing_layers [$layer getName]
    set number([$layer getName]) [$layer getNumber]
    set direction([$layer getName]) [$layer getDirection]
  } elseif { [$layer getType] eq "CUT" && [$layer getResistance] > 0 } {
    lappend cut_layers [$layer getName]
    set number([$layer getName]) [$layer getNumber]
    set via_resistance([$layer getName]) [expr { [$layer getResistance] / 1000.0 }]
  }
}
set stream [open $::env(LAYER_RC)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
    set old_resistance($layer) $r
    set old_capacitance($layer) $c
  }
}
close $stream
foreach layer $routing_layers {
  if { ![info exists old_resistance($layer)] } {
    puts stderr "fit_layer_rc: no $layer in $::env(LAYER_RC)"
    exit 1
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Each routed net is one equation: its extracted wire capacitance against its routed length
# on each layer, and its wire resistance less its vias the same way. Lengths are those of
# the detailed route, so a global-route estimate still differs by the routes' detours.
set capacitance_samples {}
set resistance_samples {}
foreach kind {signal clock} {
  set length_on($kind) [dict create]
  foreach layer $routing_layers {
    dict set length_on($kind) $layer 0.0
  }
}
set nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  set counts [drt::route_layer_lengths [$net getWire]]
  set lengths [dict create]
  set total 0.0
  foreach layer $routing_layers {
    set length [ord::dbu_to_microns [lindex $counts $number($layer)]]
    dict set lengths $layer $length
    set total [expr { $total + $length }]
  }
  if { $total < $minimum_length } {
    continue
  }
  set vias 0.0
  foreach layer $cut_layers {
    set vias [expr { $vias + [lindex $counts $number($layer)] * $via_resistance($layer) }]
  }
  # odb keeps ohms and fF, the tables kohm and fF per um
  set wire_resistance [expr { [$net getTotalResistance] / 1000.0 - $vias }]
  set wire_capacitance [expr { [$net getTotalCapacitance] + [$net getTotalCouplingCap] }]
  lappend capacitance_samples [list $wire_capacitance $lengths]
  lappend resistance_samples [list $wire_resistance $lengths]
  set kind [expr { $type eq "CLOCK" ? "clock" : "signal" }]
  foreach layer $routing_layers {
    dict set length_on($kind) $layer [expr { [dict get $length_on($kind) $layer] + [dict get $lengths $layer] }]
  }
  incr nets
}
if { $nets < 100 } {
  puts stderr "fit_layer_rc: only $nets routed nets in $::env(ROUTED_ODB)"
  exit 1
}

# layers with enough wire are fitted
set all_length 0.0
foreach layer $routing_layers {
  set used($layer) [expr { [dict get $length_on(signal) $layer] + [dict get $length_on(clock) $layer] }]
  set all_length [expr { $all_length + $used($layer) }]
}
set fitted {}
set kept {}
foreach layer $routing_layers {
  if { $used($layer) >= $minimum_share * $all_length } {
    lappend fitted $layer
  } else {
    lappend kept $layer
  }
}

foreach layer $routing_layers {
  set new_resistance($layer) $old_resistance($layer)
  set new_capacitance($layer) $old_capacitance($layer)
}
foreach layer $fitted value [fit $resistance_samples $fitted $kept old_resistance] {
  set new_resistance($layer) $value
}
foreach layer $fitted value [fit $capacitance_samples $fitted $kept old_capacitance] {
  set new_capacitance($layer) $value
}
foreach layer $fitted {
  if { $new_resistance($layer) <= 0 || $new_capacitance($layer) <= 0 } {
    puts stderr "fit_layer_rc: $layer fitted to R $new_resistance($layer), C $new_capacitance($layer); not written"
    exit 1
  }
}

lassign [estimate_error $capacitance_samples $routing_layers old_capacitance] old_c_mean old_c_rms
lassign [estimate_error $capacitance_samples $routing_layers new_capacitance] new_c_mean new_c_rms
lassign [estimate_error $resistance_samples $routing_layers old_resistance] old_r_mean old_r_rms
lassign [estimate_error $resistance_samples $routing_layers new_resistance] new_r_mean new_r_rms

# wire RC for placement: the fitted layers, weighted by where each kind of net was routed
proc wire_mean { lengths layers values wanted } {
  upvar $values per_layer
  upvar direction direction
  set sum 0.0
  set length 0.0
  foreach layer $layers {
    if { $direction($layer) ne $wanted } {
      continue
    }
    set sum [expr { $sum + $per_layer($layer) * [dict get $lengths $layer] }]
    set length [expr { $length + [dict get $lengths $layer] }]
  }
  if { $length == 0 } {
    return ""
  }
  return [expr { $sum / $length }]
}

set stream [open $output.tmp w]
puts $stream "# fitted by flow/setup/[file tail $generator] to OpenRCX extraction of $::env(ROUTED_ODB), run $::env(RUN)"
puts $stream [format "# %d nets; net capacitance error %+.1f%% mean, %.1f%% rms (previous %+.1f%%, %.1f%%); resistance %+.1f%%, %.1f%% (previous %+.1f%%, %.1f%%)" \
                $nets $new_c_mean $new_c_rms $old_c_mean $old_c_rms $new_r_mean $new_r_rms $old_r_mean $old_r_rms]
puts $stream "# kept from $::env(LAYER_RC): [expr { [llength $kept] ? $kept : "none" }]"
foreach layer $routing_layers {
  puts $stream [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" \
                  $layer $new_resistance($layer) $new_capacitance($layer)]
}
foreach layer $cut_layers {
  puts $stream [format "set_layer_rc -via %s -resistance %.4e" $layer $via_resistance($layer)]
}
foreach kind {signal clock} {
  set values {}
  foreach wanted {HORIZONTAL VERTICAL} {
    lappend values [wire_mean $length_on($kind) $routing_layers new_resistance $wanted]
    lappend values [wire_mean $length_on($kind) $routing_layers new_capacitance $wanted]
  }
  if { "" in $values } {
    puts stderr "fit_layer_rc: no routed $kind wire in both directions"
    exit 1
  }
  puts $stream [format "set_wire_rc -%s -h_resistance %.4e -h_capacitance %.4e -v_resistance %.4e -v_capacitance %.4e" \
                  $kind {*}$values]
}
close $stream
file rename -force $output.tmp $output

puts "fit_layer_rc: $nets nets, layers fitted: $fitted"
foreach layer $routing_layers {
  puts [format "  %-3s R %.4e -> %.4e kohm/um   C %.4e -> %.4e fF/um   %5.1f%% of the wire" $layer \
          $old_resistance($layer) $new_resistance($layer) $old_capacitance($layer) $new_capacitance($layer) \
          [expr { 100.0 * $used($layer) / $all_length }]]
}
puts [format "  net C error: previous %+.1f%% mean %.1f%% rms, fitted %+.1f%% mean %.1f%% rms" $old_c_mean $old_c_rms $new_c_mean $new_c_rms]
puts [format "  net R error: previous %+.1f%% mean %.1f%% rms, fitted %+.1f%% mean %.1f%% rms" $old_r_mean $old_r_rms $new_r_mean $new_r_rms]
puts "fit_layer_rc: wrote $output"
