# VIEWS_DIR=... openroad -no_init -exit scripts/views_abstract.tcl
# Reads the abstract LEF beside the kit's LEFs, links the written netlist on them and reads
# both timing models, and compares the pins of each with the netlist's ports.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set failures 0

proc mismatch { message } {
  puts "views-check mismatch $message"
  incr ::failures
}

# kit views, then the netlist linked on them
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $views/kittiwake_trq.v
link_design kittiwake_trq

# netlist ports
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "views-check netlist [$block getName] [dict size $ports] ports"

# abstract LEF, read after the link so that its macro cannot stand in for the netlist's top
read_lef $views/kittiwake_trq.lef
set master [[ord::get_db] findMaster kittiwake_trq]
if { $master eq "NULL" } {
  error "views_abstract.tcl: the LEF holds no macro kittiwake_trq"
}
if { [$master getType] ne "BLOCK" } {
  mismatch "lef class [$master getType], not BLOCK"
}
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend lef_supplies [$mterm getName]
  } else {
    dict set lef_signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
if { [lsort [dict keys $lef_signals]] ne [lsort [dict keys $ports]] } {
  mismatch "lef pins differ from the netlist's ports"
}
dict for {name direction} $lef_signals {
  if { [dict exists $ports $name] && [dict get $ports $name] ne $direction } {
    mismatch "lef pin $name is $direction, the netlist port [dict get $ports $name]"
  }
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views-check lef %s %.3f %.3f %d signal pins, supplies %s" [$master getName] \
  [expr { double([$master getWidth]) / $microns }] [expr { double([$master getHeight]) / $microns }] \
  [dict size $lef_signals] [lsort $lef_supplies]]

# Timing models. write_timing_model lists the supply pins as inputs without arcs, so those two
# are matched by name with the LEF's supply pins.
foreach corner {slow fast} {
  set library_name kittiwake_trq_$corner
  read_liberty $views/$library_name.lib
  set cell [get_lib_cells -quiet $library_name/kittiwake_trq]
  if { [llength $cell] != 1 } {
    error "views_abstract.tcl: $library_name.lib holds no cell kittiwake_trq in library $library_name"
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        set bit [$members next]
        dict set pins [$bit name] [get_property $bit direction]
      }
      $members finish
    } else {
      dict set pins [$port name] [get_property $port direction]
    }
  }
  $iterator finish
  foreach supply $lef_supplies {
    if { ![dict exists $pins $supply] } {
      mismatch "$library_name has no pin $supply"
    }
    dict unset pins $supply
  }
  if { [lsort [dict keys $pins]] ne [lsort [dict keys $ports]] } {
    mismatch "$library_name pins differ from the netlist's ports"
  }
  dict for {name direction} $pins {
    if { [dict exists $ports $name] && [dict get $ports $name] ne $direction } {
      mismatch "$library_name pin $name is $direction, the netlist port [dict get $ports $name]"
    }
  }
  puts "views-check liberty $library_name [get_name $cell] [dict size $pins] signal pins"
}

if { $failures > 0 } {
  error "views_abstract.tcl: $failures mismatches"
}
puts "views-check abstract pass"
