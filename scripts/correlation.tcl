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

# every pin of the data path with its transition and cell, the first being the start
# register's output pin or the input port
proc path_points { path_end } {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if { [regexp {\s} $name] } {
      error "pin name with white space: $name"
    }
    if { [$pin is_top_level_port] } {
      set cell port
    } else {
      set cell [get_property [$pin instance] ref_name]
    }
    lappend points $name [$point edge] $cell
  }
  return $points
}

# Pin arrivals are read only after every path end is done with, because that query can
# start a new search that frees the path ends.
proc path_facts { path_end } {
  set points [get_property $path_end points]
  return [list [get_full_name [get_property $path_end endpoint]] [get_property [lindex $points 0] pin] \
            [get_property $path_end slack] [get_property [lindex $points end] arrival] [get_property [lindex $points 0] arrival] \
            [path_points $path_end]]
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

# true when the path passes the listed pins in their order, each with its transition
proc follows { path_end pins } {
  set index 0
  foreach point [get_property $path_end points] {
    if { [list [get_full_name [get_property $point pin]] [$point edge]] eq [lrange $pins $index [expr { $index + 1 }]] } {
      incr index 2
    }
  }
  return [expr { $index == [llength $pins] }]
}

proc retimed_facts { path_end } {
  set points [get_property $path_end points]
  return [list [get_property $path_end slack] [get_property [lindex $points end] arrival] \
            [get_property [lindex $points 0] arrival] [path_points $path_end]]
}

# cells added, gone or changed on the path since it was recorded
proc path_changes { recorded found } {
  set cells {}
  foreach {pin edge cell} $recorded {
    regsub {/[^/]*$} $pin {} instance
    dict set cells $instance $cell
  }
  set added 0
  set changed 0
  set seen {}
  foreach {pin edge cell} $found {
    regsub {/[^/]*$} $pin {} instance
    if { $cell eq "port" || [dict exists $seen $instance] } {
      continue
    }
    dict set seen $instance 1
    if { ![dict exists $cells $instance] } {
      incr added
    } elseif { [dict get $cells $instance] ne $cell } {
      incr changed
    }
  }
  set removed 0
  foreach instance [dict keys $cells] {
    if { [dict get $cells $instance] ne "port" && ![dict exists $seen $instance] } {
      incr removed
    }
  }
  if { $added + $removed + $changed == 0 } {
    return none
  }
  return "$added added, $removed removed, $changed changed"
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
      lassign $fact name start slack data_arrival start_arrival points
      lassign [launch_figures $start $start_arrival $data_arrival] launch delay
      puts $output [join [list $name $launch $slack $delay [join $points " "]] \t]
    }
    close $output
    file rename -force $::env(CORRELATION_OUT).tmp $::env(CORRELATION_OUT)
    exit 0
  }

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
  close $output

  # the paths recorded at global route, with the pins that are still there
  set recorded {}
  set launches {}
  set result {}
  set match {}
  set input [open $::env(CORRELATION_PATHS)]
  while { [gets $input line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 5 } {
      error "unparsed line in $::env(CORRELATION_PATHS): $line"
    }
    lassign $fields name launch - - points
    set points [split $points " "]
    if { [llength $points] < 6 || [llength $points] % 3 } {
      error "unparsed path in $::env(CORRELATION_PATHS): $line"
    }
    set launch_pin [sta::find_pin $launch]
    set end_pin [sta::find_pin $name]
    if { $launch_pin in {NULL ""} } {
      dict set result $name [list $launch gone "launch pin $launch not in the netlist"]
      continue
    }
    if { $end_pin in {NULL ""} } {
      dict set result $name [list $launch gone "endpoint not in the netlist"]
      continue
    }
    set through {}
    foreach {pin edge cell} [lrange $points [expr { [$launch_pin is_top_level_port] ? 3 : 0 }] end] {
      if { [sta::find_pin $pin] ni {NULL ""} } {
        lappend through $pin $edge
      }
    }
    dict lappend launches $launch $name
    dict set recorded $name [list $launch $launch_pin $end_pin $points $through]
  }
  close $input

  # launch clock arrivals, before any path search below
  foreach launch [dict keys $launches] {
    set pin [sta::find_pin $launch]
    if { ![$pin is_top_level_port] } {
      set launch_arrival($launch) [get_property $pin arrival_max_rise]
    }
  }

  # One search lists the worst paths from each launch pin to its endpoints, because a search
  # with -from or -through costs several seconds on this block whatever its size. An endpoint
  # has many paths from one launch pin that differ in a few pins or a transition, so the list
  # is long. A recorded path not in it is searched on its own through its pins.
  set candidates 200
  set started [clock seconds]
  foreach launch [dict keys $launches] {
    set ends {}
    foreach name [dict get $launches $launch] {
      lappend ends [lindex [dict get $recorded $name] 2]
    }
    set launch_pin [lindex [dict get $recorded [lindex [dict get $launches $launch] 0]] 1]
    foreach path_end [find_timing_paths -path_delay max -from $launch_pin -to $ends -endpoint_path_count $candidates \
                        -group_path_count [expr { $candidates * [llength $ends] }]] {
      set name [get_full_name [get_property $path_end endpoint]]
      if { ![dict exists $recorded $name] } {
        continue
      }
      if { [dict exists $match $name] && [lindex [dict get $match $name] 0] <= [get_property $path_end slack] } {
        continue
      }
      if { [follows $path_end [lindex [dict get $recorded $name] 4]] } {
        dict set match $name [retimed_facts $path_end]
      }
    }
  }
  puts "correlation: [dict size $match] of [dict size $recorded] recorded paths found from [dict size $launches] launch pins in [expr { [clock seconds] - $started }] s"

  set started [clock seconds]
  set searched 0
  foreach name [dict keys $recorded] {
    if { [dict exists $match $name] } {
      continue
    }
    lassign [dict get $recorded $name] launch launch_pin end_pin points through
    set arguments [list -from $launch_pin]
    foreach {pin edge} [lrange $through 0 end-2] {
      lappend arguments [expr { $edge eq "^" ? "-rise_through" : "-fall_through" }] [sta::find_pin $pin]
    }
    lappend arguments [expr { [lindex $through end] eq "^" ? "-rise_to" : "-fall_to" }] $end_pin
    incr searched
    foreach path_end [find_timing_paths -path_delay max {*}$arguments] {
      if { [follows $path_end $through] } {
        dict set match $name [retimed_facts $path_end]
        break
      }
    }
  }
  puts "correlation: $searched paths searched on their own in [expr { [clock seconds] - $started }] s"

  set output [open $::env(CORRELATION_PATHS_OUT).tmp w]
  foreach name [dict keys $recorded] {
    lassign [dict get $recorded $name] launch launch_pin end_pin points
    if { ![dict exists $match $name] } {
      puts $output [join [list $name $launch gone "no path through the pins recorded at global route"] \t]
      continue
    }
    lassign [dict get $match $name] slack data_arrival start_arrival found
    if { [info exists launch_arrival($launch)] } {
      set start_arrival $launch_arrival($launch)
    }
    puts $output [join [list $name $launch found [expr { $data_arrival - $start_arrival }] [path_changes $points $found] [join $found " "]] \t]
  }
  foreach name [dict keys $result] {
    puts $output [join [concat $name [dict get $result $name]] \t]
  }
  close $output
  file rename -force $::env(CORRELATION_OUT).tmp $::env(CORRELATION_OUT)
  file rename -force $::env(CORRELATION_PATHS_OUT).tmp $::env(CORRELATION_PATHS_OUT)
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
set stream [open $work/grt_paths.tsv w]
foreach row $rows(grt) {
  puts $stream [join $row \t]
}
close $stream
file delete -force $work/final.tsv $work/paths.tsv
measure final $final_database $work/final.tsv CORRELATION_ENDPOINTS=$work/endpoints.tsv \
  CORRELATION_PATHS=$work/grt_paths.tsv CORRELATION_PATHS_OUT=$work/paths.tsv
foreach row [read_table $work/final.tsv] {
  set final([lindex $row 0]) [lrange $row 1 end]
}
foreach name [dict keys $listed] {
  if { ![info exists final($name)] } {
    stop "no sign-off figures for $name in $work/final.tsv"
  }
}
if { ![file exists $work/paths.tsv] } {
  stop "the final session wrote no $work/paths.tsv"
}
foreach row [read_table $work/paths.tsv] {
  set retimed([lindex $row 0]) [lrange $row 1 end]
}

# delay of each global-route path against the same path at the end
set errors {}
set beyond {}
set gone {}
set changed 0
set worst_error 0.0
set worst_endpoint ""
set stream [open $work/delay.tsv w]
puts $stream [join {endpoint launch estimate_ps final_ps error_percent cells} \t]
foreach row $rows(grt) {
  lassign $row name launch slack estimate
  if { ![info exists retimed($name)] } {
    stop "no row for $name in $work/paths.tsv"
  }
  lassign $retimed($name) final_launch status final_delay change
  if { $status ne "found" } {
    lappend gone $name
    lappend failures "no path at the end for $name: $final_delay"
    puts $stream [join [list $name $launch $estimate - - $final_delay] \t]
    continue
  }
  if { ![string is double -strict $estimate] || ![string is double -strict $final_delay] || $final_delay <= 0 } {
    stop "unparsed delays for $name: $estimate, $final_delay"
  }
  set error [expr { ($estimate - $final_delay) / $final_delay }]
  lappend errors $error
  if { $change ne "none" } {
    incr changed
  }
  if { abs($error) > $delay_tolerance } {
    lappend beyond [list $name $estimate $final_delay $error $change]
  }
  if { abs($error) > abs($worst_error) || $worst_endpoint eq "" } {
    set worst_error $error
    set worst_endpoint $name
  }
  puts $stream [join [list $name $launch [format %.2f $estimate] [format %.2f $final_delay] [format %+.2f [expr { 100 * $error }]] $change] \t]
}
close $stream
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
if { [llength $beyond] } {
  lappend failures "[llength $beyond] of $delay_endpoints endpoints beyond [expr { 100 * $delay_tolerance }]% path delay error"
}
set delay_result [expr { [llength $beyond] || $measured < $delay_endpoints ? "FAIL" : "pass" }]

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
lappend report "Path delay at global route against extraction, $delay_endpoints worst setup endpoints of 5_1_grt.odb."
lappend report "The worst path of each endpoint at global route is timed at the end through the same pins, and must be within [expr { 100 * $delay_tolerance }]%."
lappend report "A path whose cells the later stages added, removed or changed counts with its error."
lappend report [format "%-9s %-11s %-11s %-11s %-9s %-9s %-13s %s" endpoints "mean error" "mean |error|" "worst error" "beyond 5%" "not found" "cells changed" result]
lappend report [format "%-9d %+10.2f%% %10.2f%%  %+10.2f%% %-9d %-9d %-13d %s" $measured [expr { 100 * $mean }] [expr { 100 * $mean_absolute }] \
                  [expr { 100 * $worst_error }] [llength $beyond] [llength $gone] $changed $delay_result]
lappend report "Worst endpoint: $worst_endpoint"
if { [llength $beyond] } {
  lappend report [format "%-62s %9s %9s %8s  %s" "beyond 5%" "estimate" final error cells]
  foreach row [lsort -real -index 3 $beyond] {
    lassign $row name estimate final_delay error change
    lappend report [format "%-62s %9.1f %9.1f %+7.2f%%  %s" $name $estimate $final_delay [expr { 100 * $error }] $change]
  }
}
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
