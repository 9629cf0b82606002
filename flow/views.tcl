# VIEWS_DB=... VIEWS_DIR=... VIEWS_CORNER=slow|fast openroad -no_init -exit flow/views.tcl
# One corner a session: with both loaded, the fast timing model takes the slow clock-to-output.

set project [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# libraries of the corner, the five groups of each flavour with the dates that the platform's
# lists name (the kit also holds a later SIMPLE_RVT_FF file, which the flow does not read)
switch $corner {
  slow {
    set code SS
  }
  fast {
    set code FF
  }
  default {
    error "views.tcl: VIEWS_CORNER must be slow or fast, not '$corner'"
  }
}
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach {group file_end} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz
                            INVBUF 220122.lib.gz SEQ 220123.lib} {
    set library $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$file_end
    if { ![file exists $library] } {
      error "views.tcl: missing library $library"
    }
    lappend libraries $library
  }
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEWS_DB)

# extracted parasitics, one rule set for both corners
set spef $views/kittiwake_trq.spef
if { $corner eq "slow" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} elseif { ![file exists $spef] } {
  error "views.tcl: write the slow views first, they make $spef"
}
read_spef $spef

# functional constraints with the tree built
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $project/constraints/kittiwake_trq.sdc

# The timing model counts the input driver into every arc, so the top would read hold from
# this block about 25 ps better than flat timing does. Inputs are modelled undriven instead.
set_drive 0 [all_inputs]

write_timing_model -library_name kittiwake_trq_$corner $views/kittiwake_trq_$corner.lib

# layout-side views, once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/kittiwake_trq.lef
  write_verilog $views/kittiwake_trq.v
  write_sdc $views/kittiwake_trq.sdc
}

report_worst_slack -max
report_worst_slack -min
