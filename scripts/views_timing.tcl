# VIEWS_DIR=... CHECK_WORK=... CHECK_CORNER=slow|fast CHECK_MODE=func|shift
#   openroad -no_init -exit scripts/views_timing.tcl
# Times the written netlist, SPEF and the SDC of one mode and corner, with no database and
# without /opt/signoff/sdc.tcl, and prints the figures for scripts/views_check.py.

set project [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# kit views
source $project/flow/views_libraries.tcl
foreach library [corner_libraries $platform_dir $corner $::env(CHECK_WORK)/liberty] {
  read_liberty $library
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# written views
read_verilog $views/kittiwake_trq.v
link_design kittiwake_trq
read_spef $views/kittiwake_trq.spef
read_sdc $views/kittiwake_trq_${mode}_$corner.sdc

# Every driver that the SPEF leaves out must drive nothing (unread reserved inputs, unused
# SRAM outputs, dummy clock loads), since a driven net without parasitics is timed with no wire.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] "\n"]
if { ![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated] } {
  error "views_timing.tcl: unread annotation line '[lindex $lines 0]'"
}
set driving 0
set partial -1
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  if { [regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial] } {
    continue
  }
  if { $partial >= 0 } {
    puts "views-check partial $name"
    continue
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 } {
    set port [get_ports -quiet $name]
    if { [llength $port] == 1 } {
      set driver [sta::get_port_pin $port]
    }
  }
  if { [llength $driver] != 1 } {
    error "views_timing.tcl: unannotated driver '$name' is no pin or port of the netlist"
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] == 0 } {
    continue
  }
  set loads [sta::net_load_pins $net]
  if { [llength $loads] > 0 } {
    puts "views-check unannotated $name drives [llength $loads] pins"
    incr driving
  }
}
if { $partial < 0 } {
  error "views_timing.tcl: the annotation report has no count of partially unannotated drivers"
}
puts "views-check annotation $mode $corner $unannotated $driving $partial"

# worst slacks in ps
puts "views-check setup $mode $corner [format %.4f [expr { [sta::worst_slack_cmd max] * 1e12 }]]"
puts "views-check hold $mode $corner [format %.4f [expr { [sta::worst_slack_cmd min] * 1e12 }]]"
report_checks -path_delay max -format end
report_checks -path_delay min -format end
