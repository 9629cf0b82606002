source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

# every name in the constraints matches an object
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(SDC_FILE) } message]
set sdc_log [sta::redirect_string_end]
if { $read_error } {
  fail "the constraints do not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|matches nothing|no match} $line] } {
    fail "constraint: [string trim $line]"
  }
}

# every endpoint is timed
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set endpoints [regexp -all -line {^\s+\S} $unconstrained]
if { $endpoints } {
  fail "$endpoints unconstrained endpoints"
  puts $unconstrained
}

# every supply pin on its net once the grid's rules cover the cells that placement
# added, and both nets reach every macro and tap
set block [ord::get_db_block]
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
      if { $loose <= 5 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $loose > 5 } {
  fail "$loose supply pins unconnected in all"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "$net grid: $message"
  }
}

if { $failures } {
  puts "place_ci: $failures failures"
  exit 1
}
puts "place_ci: constraints, endpoints and supplies pass"
