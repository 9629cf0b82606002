# CORRELATION_RESULTS=build/flow/results/asap7/kittiwake_trq/base openroad -no_init -exit scripts/correlation.tcl
# Optional: CORRELATION_SPEF (final parasitics instead of OpenRCX), CORRELATION_MARGINS, LAYER_RC,
# SLOW_LIB_FILES, PLATFORM_DIR. Through the ORFS run target (make check-correlation), the results
# folder, the layer RC and the slow libraries come from the flow.

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc stop { message } {
  puts stderr "correlation: $message"
  exit 1
}

set results [setting CORRELATION_RESULTS [setting RESULTS_DIR ""]]
if { $results eq "" } {
  stop "set CORRELATION_RESULTS to the results folder of a routed run"
}
set results [file normalize $results]
set work [file join $results correlation]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set layer_rc [lindex [glob -nocomplain $project/flow/setup/layer_rc.tcl $project/build/setup/layer_rc.tcl] 0]
set layer_rc [file normalize [setting LAYER_RC [setting LAYER_PARASITICS_FILE $layer_rc]]]
set margin_table [file normalize [setting CORRELATION_MARGINS [file join $project flow setup margins.tsv]]]
set sdc [file join $project constraints kittiwake_trq.sdc]

set delay_endpoints 500
set delay_tolerance 0.05
set margin_endpoints 200

# measuring session: one database, its parasitics, mode func at the slow corner
proc load_stage { stage database } {
  global platform_dir layer_rc sdc

  set libraries [setting SLOW_LIB_FILES ""]
  if { $libraries eq "" } {
    set libraries [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*]
    lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  source $layer_rc

  if { $stage in {cts grt final} } {
    set ::clock_tree_built 1
  }
  set ::env(SDC_MODE) func

  # The SDC picks its port reference register from the clock arrivals as they stand, so the
  # parasitics come first; they are read again after it because set_load after a SPEF is
  # timed wrongly until the SPEF is reread.
  switch $stage {
    floorplan {
      set parasitics {}
    }
    place -
    cts {
      set parasitics {estimate_parasitics -placement}
    }
    grt {
      set parasitics {estimate_parasitics -global_routing}
    }
    final {
      set spef [setting CORRELATION_SPEF ""]
      if { $spef eq "" } {
        set spef [file join $::work final.spef]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
      }
      set parasitics [list read_spef $spef]
    }
  }
  eval $parasitics
  read_sdc $sdc
  eval $parasitics
}

proc launch_pin { start } {
  if { [$start is_top_level_port] } {
    return $start
  }
  set clock_pins [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock==1"]
  if { [llength $clock_pins] != 1 } {
    error "no single clock pin on the instance of [get_full_name $start]"
  }
  return [lindex $clock_pins 0]
}

# Pin arrivals are read only after every path end is done with, because that query can
# start a new search that frees the path ends.
proc path_facts { path_end } {
  set points [get_property $path_end points]
  return [list [get_full_name [get_property $path_end endpoint]] [get_property [lindex $points 0] pin] \
            [get_property $path_end slack] [get_property [lindex $points end] arrival] [get_property [lindex $points 0] arrival]]
}

# delay from the launch clock at the start register (or the port's arrival) to the endpoint
proc launch_figures { start start_arrival data_arrival } {
  set launch [launch_pin $start]
  if { [$start is_top_level_port] } {
    set launch_arrival $start_arrival
  } else {
    set launch_arrival [get_property $launch arrival_max_rise]
  }
  return [list [get_full_name $launch] [expr { $data_arrival - $launch_arrival }]]
}

if { [info exists ::env(CORRELATION_STAGE)] } {
  set stage $::env(CORRELATION_STAGE)
  load_stage $stage $::env(CORRELATION_DB)
  set output [open $::env(CORRELATION_OUT).tmp w]

  if { $stage ne "final" } {
    set count $::env(CORRELATION_COUNT)
    set facts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      lappend facts [path_facts $path_end]
    }
    foreach fact $facts {
      lassign $fact name start slack data_arrival start_arrival
      lassign [launch_figures $start $start_arrival $data_arrival] launch delay
      puts $output [join [list $name $launch $slack $delay] \t]
    }
  } else {
    # the listed endpoints, each with its own worst path
    set names {}
    set pins {}
    set input [open $::env(CORRELATION_ENDPOINTS)]
    while { [gets $input name] >= 0 } {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || $pin eq "" } {
        puts $output [join [list $name missing] \t]
        continue
      }
      lappend names $name
      lappend pins $pin
    }
    close $input
    set facts {}
    foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
      lappend facts [path_facts $path_end]
    }
    set found {}
    foreach fact $facts {
      lassign $fact name start slack data_arrival start_arrival
      lassign [launch_figures $start $start_arrival $data_arrival] launch delay
      if { ![dict exists $found $name] } {
        dict set found $name 1
        puts $output [join [list $name $launch $slack $delay] \t]
      }
    }
    foreach name $names {
      if { ![dict exists $found $name] } {
        puts $output [join [list $name unconstrained] \t]
      }
    }
  }

  close $output
  file rename -force $::env(CORRELATION_OUT).tmp $::env(CORRELATION_OUT)
  exit 0
}

# stage databases
file mkdir $work
set final_database [lindex [concat [glob -nocomplain $results/6_final.odb] [glob -nocomplain $results/5_route.odb]] 0]
if { $final_database eq "" } {
  stop "no 6_final.odb or 5_route.odb in $results"
}
if { ![file exists $results/5_1_grt.odb] } {
  stop "no 5_1_grt.odb in $results"
}
foreach file [list $layer_rc $margin_table $sdc] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

set stages {}
foreach {stage candidates} {floorplan {2_floorplan.odb} place {3_place.odb 3_3_place_gp.odb} cts {4_cts.odb} grt {5_1_grt.odb}} {
  foreach candidate $candidates {
    if { [file exists $results/$candidate] } {
      lappend stages $stage
      set database($stage) $results/$candidate
      break
    }
  }
}

# stage margins, in ps
set stream [open $margin_table]
gets $stream header
if { [lrange [split $header \t] 0 1] ne {stage setup_ps} } {
  stop "unexpected header in $margin_table: $header"
}
while { [gets $stream line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  lassign [split $line \t] stage value
  if { ![string is double -strict $value] } {
    stop "unparsed line in $margin_table: $line"
  }
  set margin($stage) $value
}
close $stream
set failures {}
foreach stage {floorplan place cts grt} {
  if { ![info exists margin($stage)] } {
    stop "no $stage row in $margin_table"
  }
  if { $stage ni $stages } {
    lappend failures "no $stage database in $results, so its margin is unchecked"
  }
}

proc measure { stage database output args } {
  global script work
  set started [clock seconds]
  set environment [list CORRELATION_STAGE=$stage CORRELATION_DB=$database CORRELATION_OUT=$output {*}$args]
  set failed [catch { exec env {*}$environment [setting OPENROAD_EXE openroad] -no_init -no_splash -threads 3 -exit $script \
                        > $work/$stage.log 2>@1 } message]
  if { $failed || ![file exists $output] } {
    stop "the $stage session failed, see $work/$stage.log"
  }
  puts [format "correlation: %s timed in %d s" $stage [expr { [clock seconds] - $started }]]
}

proc read_table { file } {
  set rows {}
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    lappend rows [split $line \t]
  }
  close $stream
  return $rows
}

foreach stage $stages {
  set count [expr { $stage eq "grt" ? $delay_endpoints : $margin_endpoints }]
  file delete -force $work/$stage.tsv
  measure $stage $database($stage) $work/$stage.tsv CORRELATION_COUNT=$count
  set rows($stage) [read_table $work/$stage.tsv]
  if { [llength $rows($stage)] < $count } {
    stop "only [llength $rows($stage)] constrained endpoints at $stage"
  }
  set rows($stage) [lrange $rows($stage) 0 [expr { $count - 1 }]]
}

# final session: every endpoint of every stage
set stream [open $work/endpoints.tsv w]
set listed {}
foreach stage $stages {
  foreach row $rows($stage) {
    set name [lindex $row 0]
    if { ![dict exists $listed $name] } {
      dict set listed $name 1
      puts $stream $name
    }
  }
}
close $stream
file delete -force $work/final.tsv
measure final $final_database $work/final.tsv CORRELATION_ENDPOINTS=$work/endpoints.tsv
foreach row [read_table $work/final.tsv] {
  set final([lindex $row 0]) [lrange $row 1 end]
}
foreach name [dict keys $listed] {
  if { ![info exists final($name)] } {
    stop "no sign-off figures for $name in $work/final.tsv"
  }
}

# path delay at global route against extraction, each endpoint on its own
set errors {}
set beyond 0
set worst_error 0.0
set worst_endpoint ""
set other_launch 0
foreach row $rows(grt) {
  lassign $row name launch slack estimate
  lassign $final($name) final_launch final_slack final_delay
  if { ![string is double -strict $final_delay] || $final_delay <= 0 } {
    lappend failures "no sign-off path delay at $name: $final_launch"
    continue
  }
  set error [expr { ($estimate - $final_delay) / $final_delay }]
  lappend errors $error
  if { abs($error) > $delay_tolerance } {
    incr beyond
  }
  if { abs($error) > abs($worst_error) || $worst_endpoint eq "" } {
    set worst_error $error
    set worst_endpoint $name
  }
  if { $final_launch ne $launch } {
    incr other_launch
  }
}
set measured [llength $errors]
if { $measured } {
  set mean [expr { [tcl::mathop::+ 0.0 {*}$errors] / $measured }]
  set absolute 0.0
  foreach error $errors {
    set absolute [expr { $absolute + abs($error) }]
  }
  set mean_absolute [expr { $absolute / $measured }]
} else {
  set mean 0.0
  set mean_absolute 0.0
}
if { $beyond } {
  lappend failures "$beyond of $delay_endpoints endpoints beyond [expr { 100 * $delay_tolerance }]% path delay error"
}
set delay_result [expr { $beyond || $measured < $delay_endpoints ? "FAIL" : "pass" }]

# slack lost by sign-off against each stage margin
foreach stage $stages {
  set largest_loss ""
  set loss_endpoint ""
  set worst_slack ""
  foreach row $rows($stage) {
    lassign $row name - slack
    if { $worst_slack eq "" || $slack < $worst_slack } {
      set worst_slack $slack
    }
    set final_slack [lindex $final($name) 1]
    if { ![string is double -strict $final_slack] } {
      lappend failures "no sign-off slack at $stage endpoint $name: [lindex $final($name) 0]"
      continue
    }
    set loss [expr { $slack - $final_slack }]
    if { $largest_loss eq "" || $loss > $largest_loss } {
      set largest_loss $loss
      set loss_endpoint $name
    }
  }
  set loss_of($stage) [list $worst_slack $largest_loss $loss_endpoint]
  if { $largest_loss eq "" || $largest_loss > $margin($stage) } {
    lappend failures [format "%s margin %s ps does not cover a loss of %.1f ps at %s" $stage $margin($stage) $largest_loss $loss_endpoint]
  }
}

# report
set report {}
lappend report "Correlation of $results"
lappend report "Final timing: [file tail $final_database], [expr { [setting CORRELATION_SPEF ""] eq "" ? "OpenRCX with rcx_patterns.rules" : "SPEF [file normalize [setting CORRELATION_SPEF ""]]" }]; estimates with $layer_rc; mode func, slow corner."
lappend report ""
lappend report "Path delay at global route against sign-off, $delay_endpoints worst setup endpoints of 5_1_grt.odb."
lappend report "The worst path of each endpoint is taken in both, and each endpoint must be within [expr { 100 * $delay_tolerance }]%."
lappend report [format "%-9s %-11s %-11s %-11s %-9s %-13s %s" endpoints "mean error" "mean |error|" "worst error" "beyond 5%" "other launch" result]
lappend report [format "%-9d %+10.2f%% %10.2f%%  %+10.2f%% %-9d %-13d %s" $measured [expr { 100 * $mean }] [expr { 100 * $mean_absolute }] \
                  [expr { 100 * $worst_error }] $beyond $other_launch $delay_result]
lappend report "Worst endpoint: $worst_endpoint"
lappend report ""
lappend report "Setup slack lost by sign-off, $margin_endpoints worst endpoints of each stage (ps)."
lappend report [format "%-10s %-20s %12s %13s %8s  %-6s %s" stage database "worst slack" "largest loss" margin result endpoint]
foreach stage $stages {
  lassign $loss_of($stage) worst_slack largest_loss loss_endpoint
  set result [expr { $largest_loss ne "" && $largest_loss <= $margin($stage) ? "pass" : "FAIL" }]
  lappend report [format "%-10s %-20s %12.1f %13.1f %8.1f  %-6s %s" $stage [file tail $database($stage)] \
                    $worst_slack [expr { $largest_loss eq "" ? "nan" : $largest_loss }] $margin($stage) $result $loss_endpoint]
}
lappend report ""
if { [llength $failures] } {
  foreach failure $failures {
    lappend report "FAIL $failure"
  }
  lappend report "correlation: FAIL"
} else {
  lappend report "correlation: pass"
}

set stream [open $results/correlation.txt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
exit [expr { [llength $failures] ? 1 : 0 }]
