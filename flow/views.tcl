# VIEWS_DB=... VIEWS_DIR=... VIEWS_WORK=... VIEWS_CORNER=slow|fast VIEWS_MODE=func|shift
#   openroad -no_init -exit flow/views.tcl
# One corner a session: with both loaded, the fast timing model takes the slow clock-to-output.

set project [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views
if { $mode ni {func shift} } {
  error "views.tcl: VIEWS_MODE must be func or shift, not '$mode'"
}

# libraries of the corner
source $project/flow/views_libraries.tcl
foreach library [corner_libraries $platform_dir $corner $::env(VIEWS_WORK)/liberty] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# extracted parasitics, one rule set for both corners
set spef $views/kittiwake_trq.spef
if { $corner eq "slow" && $mode eq "func" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} elseif { ![file exists $spef] } {
  error "views.tcl: write the slow functional views first, they make $spef"
}
read_spef $spef

# constraints of the mode with the tree built
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $project/constraints/kittiwake_trq.sdc

# The written SDC gives each port budget as a number against the register that at_mean_arrival
# chose at the slow corner, so it reads without /opt/signoff/sdc.tcl. At the fast corner
# sign-off picks its own register, which moved the port paths by 0.26 ps on run r13. It is written
# ahead of the timing model's undriven inputs, so that it keeps the port drivers.
if { $corner eq "slow" } {
  write_sdc -no_timestamp $views/kittiwake_trq_$mode.sdc
}

# timing model, functional mode only
# The timing model counts the input driver into every arc, so the top would read hold from
# this block about 25 ps better than flat timing does. Inputs are modelled undriven instead.
if { $mode eq "func" } {
  set_drive 0 [all_inputs]
  write_timing_model -library_name kittiwake_trq_$corner $views/kittiwake_trq_$corner.lib
}

# layout-side views, once
if { $corner eq "slow" && $mode eq "func" } {
  write_abstract_lef -bloat_occupied_layers $views/kittiwake_trq.lef
  write_verilog $views/kittiwake_trq.v
}

report_worst_slack -max
report_worst_slack -min
