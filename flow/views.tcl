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
# chose at this corner, so it reads without /opt/signoff/sdc.tcl. The register differs between the
# corners (run r21: g_entry[26].list_tail[4] at the slow corner, g_entry[28].page[15] at the fast),
# so each corner has an SDC of its own; with the slow corner's SDC the fast corner read setup
# 2.1 ps better than sign-off on run r21. It is written ahead of the timing model's undriven
# inputs, so that it keeps the port drivers.
write_sdc -no_timestamp $views/kittiwake_trq_${mode}_$corner.sdc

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

  # The abstract obstructs the whole box, the walker's notch too. Each layer's obstruction
  # becomes the L (two rectangles). The kit's technology LEF has no OVERLAP layer, so the
  # macro's SIZE stays the box and the top must allow the walker to overlap it in the notch.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      set notch $box
    }
  }
  if { $notch eq "" } {
    error "views.tcl: no placement blockage over the notch"
  }
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set notch_x [ord::dbu_to_microns [$notch xMin]]
  set notch_y [ord::dbu_to_microns [$notch yMin]]
  set whole "RECT  0 0 $width $height ;"
  set l_shape [list "RECT  0 0 $width $notch_y ;" "RECT  0 $notch_y $notch_x $height ;"]
  set stream [open $views/kittiwake_trq.lef]
  set lines [split [read $stream] \n]
  close $stream
  set edited {}
  set replaced 0
  foreach line $lines {
    if { [string trim $line] eq $whole } {
      foreach rect $l_shape {
        lappend edited "     $rect"
      }
      incr replaced
      continue
    }
    lappend edited $line
  }
  if { $replaced == 0 } {
    error "views.tcl: no obstruction over the whole box in the abstract"
  }
  set stream [open $views/kittiwake_trq.lef w]
  puts -nonewline $stream [join $edited \n]
  close $stream
  puts "views.tcl: $replaced obstructions cut to the L"
  write_verilog $views/kittiwake_trq.v
}

report_worst_slack -max
report_worst_slack -min
