# FIGURES_BUILD=build [FIGURES_WORK=folder] openroad -no_init -exit scripts/integration_figures.tcl
# Prints the figures of doc/integration.rst for the run whose build folder is given. A missing
# file, an unread report line or an empty result stops it with exit status 1.

package require json

set project [file dirname [file dirname [file normalize [info script]]]]

proc fail { message } {
  puts stderr "integration_figures: FAIL $message"
  exit 1
}

proc need { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing or empty file $path"
  }
  return $path
}

proc read_file { path } {
  set stream [open [need $path]]
  set text [read $stream]
  close $stream
  return $text
}

proc figure { args } {
  puts "figure: [join $args {  }]"
}

proc um { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc at { x y } {
  return "([um $x], [um $y])"
}

# inputs
if { ![info exists ::env(FIGURES_BUILD)] || $::env(FIGURES_BUILD) eq "" } {
  fail "FIGURES_BUILD must name a run's build folder"
}
set build [file normalize $::env(FIGURES_BUILD)]
if { ![file isdirectory $build] } {
  fail "no build folder $build"
}
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
if { [info exists ::env(FIGURES_WORK)] && $::env(FIGURES_WORK) ne "" } {
  set work [file normalize $::env(FIGURES_WORK)]
} else {
  set work $project/build/figures
}
set results $build/flow/results/asap7/kittiwake_trq/base
set signoff $build/signoff/kittiwake_trq
set views $build/views
set database $results/6_final.odb
foreach path [list $database $signoff/report.json $signoff/parasitics/SS.spef \
                $signoff/parasitics/TT.spef $signoff/parasitics/FF.spef \
                $views/database.sha256 $views/kittiwake_trq_slow.lib $views/kittiwake_trq_fast.lib \
                $views/kittiwake_trq_func_slow.sdc $views/kittiwake_trq_func_fast.sdc \
                $views/kittiwake_trq_shift_slow.sdc $views/kittiwake_trq_shift_fast.sdc $views/scan_chains.tsv \
                $build/views_check.log $build/flow/logs/asap7/kittiwake_trq/base/correlation.log \
                $build/checks/scan_shift/sim.log $project/signoff/power_sources.toml] {
  need $path
}
figure run build $build

# sign-off report
set report [json::json2dict [read_file $signoff/report.json]]
foreach key {verdict figures checks inputs} {
  if { ![dict exists $report $key] } {
    fail "the sign-off report has no $key"
  }
}

proc signed { name } {
  if { ![dict exists $::report figures $name] } {
    fail "the sign-off report has no figure $name"
  }
  return [dict get $::report figures $name]
}

proc signed_item { check name pattern } {
  if { ![dict exists $::report checks $check items] } {
    fail "the sign-off report has no check $check"
  }
  foreach item [dict get $::report checks $check items] {
    if { [dict get $item name] ne $name } {
      continue
    }
    set captures [regexp -inline -- $pattern [dict get $item text]]
    if { [llength $captures] == 0 } {
      fail "sign-off item $check $name unread: [dict get $item text]"
    }
    return [lrange $captures 1 end]
  }
  fail "the sign-off report has no item $name in $check"
}

proc signed_note { check pattern } {
  if { ![dict exists $::report checks $check notes] } {
    fail "the sign-off report has no check $check"
  }
  foreach note [dict get $::report checks $check notes] {
    set captures [regexp -inline -- $pattern $note]
    if { [llength $captures] > 0 } {
      return [lrange $captures 1 end]
    }
  }
  fail "no note of the sign-off check $check matches '$pattern'"
}

# the database that sign-off judged and the views came from
set digest [lindex [exec sha256sum $database] 0]
set judged ""
dict for {path value} [dict get $report inputs] {
  if { [file tail $path] eq "6_final.odb" } {
    set judged $value
  }
}
if { $judged ne $digest } {
  fail "sign-off judged a 6_final.odb of hash '$judged', the build holds $digest"
}
set record [string trim [read_file $views/database.sha256]]
if { ![regexp {^([0-9a-f]{64})  6_final.odb$} $record -> viewed] || $viewed ne $digest } {
  fail "the views come from another database: $record"
}
figure run database "6_final.odb [string range $digest 0 11]" "sign-off [dict get $report verdict]" \
  "views of the same database"

# outline and notch
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr { [ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] }]
figure outline die "[at [$die xMin] [$die yMin]] to [at [$die xMax] [$die yMax]]" \
  "[format %.1f $die_area] um2"
figure outline core "[at [$core xMin] [$core yMin]] to [at [$core xMax] [$core yMax]]"

set notches {}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    lappend notches $box
  } else {
    lappend keepouts $box
  }
}
if { [llength $notches] != 1 } {
  fail "[llength $notches] placement blockages reach the die's northeast corner, not one"
}
set notch [lindex $notches 0]
set notch_x [$notch xMin]
set notch_y [$notch yMin]
set notch_area [expr { [ord::dbu_to_microns [$notch getDX]] * [ord::dbu_to_microns [$notch getDY]] }]
figure outline notch "[at $notch_x $notch_y] to [at [$notch xMax] [$notch yMax]]" \
  "[um [$notch getDX]] x [um [$notch getDY]]" \
  [format "%.1f%% of the width, %.1f%% of the height" \
     [expr { 100.0 * [$notch getDX] / [$die dx] }] [expr { 100.0 * [$notch getDY] / [$die dy] }]]
figure outline L [format "%.1f um2" [expr { $die_area - $notch_area }]]
if { [llength $keepouts] == 0 } {
  fail "no placement keep-out beside the notch"
}
foreach box $keepouts {
  figure outline keep-out "[at [$box xMin] [$box yMin]] to [at [$box xMax] [$box yMax]]"
}

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] == $notch_x && [$box yMin] == $notch_y && [$box xMax] == [$notch xMax]
       && [$box yMax] == [$notch yMax] } {
    lappend covered $layer
  } else {
    figure outline obstruction $layer "[at [$box xMin] [$box yMin]] to [at [$box xMax] [$box yMax]]"
  }
}
if { [llength $covered] == 0 } {
  fail "no routing obstruction covers the notch"
}
figure outline notch-obstructed [lsort -dictionary $covered]

set row_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $notch_x } {
    if { [$box yMax] > $notch_y } {
      fail "row [$row getName] enters the notch"
    }
    if { $row_top eq "" || [$box yMax] > $row_top } {
      set row_top [$box yMax]
    }
  }
}
if { $row_top eq "" } {
  fail "no row runs under the notch"
}
figure outline rows-under-notch "end at y = [um $row_top]" "[um [expr { $notch_y - $row_top }]] below the notch"

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend macros $box
    figure macro [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
      "[at [$box xMin] [$box yMin]] to [at [$box xMax] [$box yMax]]"
  }
}
if { [llength $macros] == 0 } {
  fail "no macro in the database"
}

# pins
set pin_groups {
  request {req_valid req_ready req_data*}
  response {rsp_valid rsp_ready rsp_data*}
  walker {walk_valid walk_enable walk_credit walk_data*}
  fill {fill_valid fill_ready fill_data*}
  scan-in {scan_in*}
  scan-out {scan_out*}
  clock {clk_core}
  reset {rst_n}
  scan-enable {scan_en}
}
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set group ""
  dict for {candidate patterns} $pin_groups {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set group $candidate
      }
    }
  }
  if { $group eq "" } {
    fail "pin $name belongs to no interface"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] != 1 } {
    fail "pin $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  if { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box xMax] == $notch_x } {
    set edge "notch west edge"
  } elseif { [$box yMax] == $notch_y } {
    set edge "notch south edge"
  } else {
    fail "pin $name at [at [$box xMin] [$box yMin]] lies on no edge of the L"
  }
  dict lappend pins $group [list $name $edge [[$box getTechLayer] getName] \
                              [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                              [expr { ([$box yMin] + [$box yMax]) / 2 }] \
                              "[um [$box getDX]] x [um [$box getDY]]"]
}
set pin_count 0
set west_spans {}
foreach group [dict keys $pin_groups] {
  if { ![dict exists $pins $group] } {
    fail "no pin of the $group interface"
  }
  set members [dict get $pins $group]
  set edges [lsort -unique [lmap pin $members { lindex $pin 1 }]]
  set layers [lsort -unique [lmap pin $members { lindex $pin 2 }]]
  set sizes [lsort -unique [lmap pin $members { lindex $pin 5 }]]
  if { [llength $edges] != 1 || [llength $layers] != 1 } {
    fail "the $group pins stand on edges $edges, layers $layers"
  }
  set edge [lindex $edges 0]
  if { $edge in {west "notch west edge"} } {
    set fixed x
    set along [lsort -integer [lmap pin $members { lindex $pin 4 }]]
  } else {
    set fixed y
    set along [lsort -integer [lmap pin $members { lindex $pin 3 }]]
  }
  set across [lsort -unique [lmap pin $members { lindex $pin [expr { $fixed eq "x" ? 3 : 4 }] }]]
  if { [llength $across] != 1 } {
    fail "the $group pins stand at $fixed = [lmap value $across { um $value }]"
  }
  set spacings {}
  for { set i 1 } { $i < [llength $along] } { incr i } {
    lappend spacings [um [expr { [lindex $along $i] - [lindex $along [expr { $i - 1 }]] }]]
  }
  set spacings [lsort -unique -real $spacings]
  set along_name [expr { $fixed eq "x" ? "y" : "x" }]
  if { [llength $along] == 1 } {
    set span "$along_name = [um [lindex $along 0]]"
  } else {
    set span "$along_name = [um [lindex $along 0]] to [um [lindex $along end]], spacing $spacings"
  }
  figure pins $group [llength $members] "$edge, $fixed = [um [lindex $across 0]]" $layers $span \
    "size [join $sizes {, }]"
  incr pin_count [llength $members]
  if { $edge eq "west" } {
    lappend west_spans [list [lindex $along 0] [lindex $along end] $group]
  }
  if { $group eq "walker" } {
    figure pins walker-from-corner "[um [expr { [lindex $along 0] - $notch_y }]] um north of the inner corner"
  } elseif { $group eq "fill" } {
    figure pins fill-from-corner "[um [expr { [lindex $along 0] - $notch_x }]] um east of the inner corner"
  }
}
set west_spans [lsort -integer -index 0 $west_spans]
set gaps {}
set order [lmap span $west_spans { lindex $span 2 }]
for { set i 1 } { $i < [llength $west_spans] } { incr i } {
  set lower [lindex $west_spans [expr { $i - 1 }]]
  set upper [lindex $west_spans $i]
  lappend gaps "[lindex $lower 2] to [lindex $upper 2] [um [expr { [lindex $upper 0] - [lindex $lower 1] }]]"
}
figure pins west-order "south to north: $order" "centre to centre: [join $gaps {, }]"
figure pins signal-total $pin_count

# clock tree roots
set clock_net [$block findNet clk_core]
if { $clock_net eq "NULL" } {
  fail "no net clk_core"
}
set roots 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  figure clock root [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] "origin [at $x $y]"
  incr roots
}
if { $roots == 0 } {
  fail "the clk_core pin drives no cell"
}

# supply grid
set shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] ni {STRIPE FOLLOWPIN} } {
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if { [$wire getDX] >= [$wire getDY] } {
        set shape [list horizontal [$wire getDY] [expr { ([$wire yMin] + [$wire yMax]) / 2 }] \
                     [$wire xMin] [$wire xMax] {*}$box]
      } else {
        set shape [list vertical [$wire getDX] [expr { ([$wire xMin] + [$wire xMax]) / 2 }] \
                     [$wire yMin] [$wire yMax] {*}$box]
      }
      set layer [[$wire getTechLayer] getName]
      if { [dict exists $shapes $net_name $layer] } {
        dict set shapes $net_name $layer [linsert [dict get $shapes $net_name $layer] end $shape]
      } else {
        dict set shapes $net_name $layer [list $shape]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if { ![dict exists $shapes $net_name] } {
    fail "$net_name has no stripe or rail"
  }
  foreach layer [lsort -dictionary [dict keys [dict get $shapes $net_name]]] {
    set wires [dict get $shapes $net_name $layer]
    set directions [lsort -unique [lmap wire $wires { lindex $wire 0 }]]
    set widths [lsort -unique -integer [lmap wire $wires { lindex $wire 1 }]]
    set centres [lsort -unique -integer [lmap wire $wires { lindex $wire 2 }]]
    set spacings {}
    for { set i 1 } { $i < [llength $centres] } { incr i } {
      dict incr spacings [expr { [lindex $centres $i] - [lindex $centres [expr { $i - 1 }]] }]
    }
    set pitch "one line"
    if { [dict size $spacings] > 0 } {
      set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $spacings] 0]]
    }
    set notes {}
    if { $layer eq "M5" } {
      set outside 0
      set overhang 0
      foreach wire $wires {
        lassign [lrange $wire 5 8] x0 y0 x1 y1
        set over ""
        foreach box $macros {
          if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin] } {
            set over [expr { max(0, [$box yMin] - $y0, $y1 - [$box yMax]) }]
          }
        }
        if { $over eq "" } {
          incr outside
        } else {
          set overhang [expr { max($overhang, $over) }]
        }
      }
      lappend notes "$outside over no SRAM" "at most [um $overhang] past the SRAM's edge"
    }
    figure grid $net_name $layer $directions "width [lmap width $widths { um $width }]" \
      "pitch $pitch" "[llength $centres] lines, [llength $wires] shapes" {*}$notes
  }
}

# M9 straps: the block's supply pins
set straps {}
foreach net_name {VDD VSS} {
  if { ![dict exists $shapes $net_name M9] } {
    fail "$net_name has no M9 strap"
  }
  set centres {}
  set parts {}
  foreach wire [dict get $shapes $net_name M9] {
    lassign $wire direction width centre low high
    if { $direction ne "vertical" } {
      fail "$net_name has a horizontal M9 shape at y = [um $centre]"
    }
    lappend centres $centre
    dict lappend straps $net_name [lrange $wire 5 8]
    set part [expr { [lindex $wire 7] <= $notch_x ? "west of the notch" : "below the notch" }]
    dict lappend parts $part [list $centre [um $low] [um $high]]
  }
  set centres [lsort -integer -unique $centres]
  set pitches [lsort -unique -integer [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] \
                                         { expr { $high - $low } }]]
  figure straps $net_name "x = [um [lindex $centres 0]] + [lmap pitch $pitches { um $pitch }] k,\
 k = 0 to [expr { [llength $centres] - 1 }]" "[llength $centres] straps"
  foreach part {"west of the notch" "below the notch"} {
    if { ![dict exists $parts $part] } {
      fail "no $net_name strap $part"
    }
    set members [dict get $parts $part]
    set count [llength [lsort -unique [lmap member $members { lindex $member 0 }]]]
    set extents {}
    foreach member $members {
      dict incr extents "y = [lindex $member 1] to [lindex $member 2]"
    }
    figure straps $net_name $part "$count straps, [llength $members] shapes" \
      [join [lmap {extent number} $extents { string cat $extent " ($number)" }] ", "]
  }
}

# bump feed points, as scripts/power_sources.py places them
set committed {}
set net_name ""
foreach line [split [read_file $project/signoff/power_sources.toml] "\n"] {
  if { [regexp {^sources\.(\w+) = \[} $line -> net_name] } {
    continue
  }
  if { [regexp {^\s*\["M9", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> x y] } {
    if { $net_name eq "" } {
      fail "signoff/power_sources.toml: a point outside a sources list"
    }
    dict lappend committed $net_name "$x $y"
  }
}
set pitch 50.0
set pad 20.0
set step 2.0
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
foreach {net_name x_origin y_origin} {VDD 25.0 25.0 VSS 50.0 50.0} {
  set points {}
  set sites {}
  set empty {}
  for { set y $y_origin } { $y < $height } { set y [expr { $y + $pitch }] } {
    for { set x $x_origin } { $x < $width } { set x [expr { $x + $pitch }] } {
      set left [expr { $x - $pad / 2 }]
      set right [expr { $x + $pad / 2 }]
      set bottom [expr { $y - $pad / 2 }]
      set top [expr { $y + $pad / 2 }]
      set found 0
      foreach strap [dict get $straps $net_name] {
        lassign [lmap value $strap { ord::dbu_to_microns $value }] x0 y0 x1 y1
        set low [expr { max($y0, $bottom) }]
        set high [expr { min($y1, $top) }]
        if { $x1 <= $left || $x0 >= $right || $high <= $low } {
          continue
        }
        set count [expr { int(floor(($high - $low) / $step)) }]
        set offset [expr { ($high - $low - $count * $step) / 2 }]
        for { set k 0 } { $k <= $count } { incr k } {
          lappend points [format "%.3f %.3f" [expr { ($x0 + $x1) / 2 }] [expr { $low + $offset + $k * $step }]]
          incr found
        }
      }
      if { $found } {
        lappend sites "([format %g $x], [format %g $y])"
      } else {
        lappend empty "([format %g $x], [format %g $y])"
      }
    }
  }
  if { ![dict exists $committed $net_name] } {
    fail "signoff/power_sources.toml lists no point of $net_name"
  }
  if { [lsort [dict get $committed $net_name]] eq [lsort $points] } {
    set comparison "the same as signoff/power_sources.toml"
  } else {
    set comparison "NOT the same as signoff/power_sources.toml ([llength [dict get $committed $net_name]] points)"
  }
  figure bumps $net_name "[llength $sites] sites" "[llength $points] feed points" $comparison
  figure bumps $net_name "pads at [join $sites {, }]" "none under [join $empty {, }]"
}
foreach net_name {VDD VSS} {
  lassign [signed_note ir "$net_name at the (\\d+) points"] count
  figure bumps $net_name "sign-off fed $net_name at $count points"
}

# timing of the final database at the three corners, with sign-off's parasitics and the
# views' func constraints
# The kit's fast SIMPLE file holds a later library whose XOR cells have arcs that the slow one
# lacks (STA-1111), and each corner reads both SRAM views again (STA-1140). Neither reaches the
# clock tree, and the worst slacks below are printed beside sign-off's.
suppress_message STA 1140
suppress_message STA 1111
source $project/flow/views_libraries.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners {SS slow TT typical FF fast}
define_corners {*}[dict keys $corners]
dict for {corner role} $corners {
  foreach library [corner_libraries $platform_dir $role $work/liberty] {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $signoff/parasitics/$corner.spef
}
# The slow corner's SDC: its port budgets count from the slow corner's reference register, so at
# FF the port paths may read a few ps off sign-off, which picks the fast corner's register.
read_sdc $views/kittiwake_trq_func_slow.sdc

dict for {corner role} $corners {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -corner $corner -$side]
    set reference [expr { [signed ${check}_slack_func_${corner}_ns] * 1000.0 }]
    figure slack $corner $check [format "%+.3f ps, sign-off %+.3f" $slack $reference]
  }
}

# early and late latency of the rising edge at a clock pin, by corner
proc rising_arrivals { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> corner] } {
        continue
      }
      set time [expr { [$path arrival] * 1e12 }]
      if { [dict exists $found $corner $side] } {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

set registers 0
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  set name [sta::get_full_name $pin]
  if { [$cell name] in {fakeram_256x128 fakeregfile_128x64} } {
    set kind sram
  } elseif { [string match SDFH* [$cell name]] } {
    set kind register
    incr registers
  } else {
    fail "register $name is a [$cell name], not a rising-edge scan flop"
  }
  set found [rising_arrivals $pin]
  foreach corner [dict keys $corners] {
    if { ![dict exists $found $corner min] || ![dict exists $found $corner max] } {
      fail "no rising clk_core edge reaches $name at $corner"
    }
    set early [dict get $found $corner min]
    set late [dict get $found $corner max]
    if { ![dict exists $arrivals $corner $kind] } {
      dict set arrivals $corner $kind [list $early $name $late $name 0.0]
    }
    lassign [dict get $arrivals $corner $kind] earliest first latest last sum
    if { $early < $earliest } {
      set earliest $early
      set first $name
    }
    if { $late > $latest } {
      set latest $late
      set last $name
    }
    dict set arrivals $corner $kind [list $earliest $first $latest $last \
                                       [expr { $sum + ($early + $late) / 2 }]]
  }
}
if { $registers == 0 } {
  fail "no register clock pin found"
}
figure clock registers "$registers scan flops (SDFH)" "sign-off [signed registers] registers"
foreach corner [dict keys $corners] {
  if { ![dict exists $arrivals $corner sram] } {
    fail "no SRAM clock pin found"
  }
  lassign [dict get $arrivals $corner register] earliest first latest last sum
  figure clock $corner [format "mean %.1f ps, sign-off %.1f" [expr { $sum / $registers }] \
                          [expr { [signed clock_arrival_clk_core_func_${corner}_ns] * 1000.0 }]] \
    [format "registers %.1f (%s) to %.1f (%s)" $earliest $first $latest $last]
  lassign [dict get $arrivals $corner sram] earliest first latest last
  figure clock $corner [format "SRAM clock pins %.1f (%s) to %.1f (%s)" $earliest $first $latest $last]
  lassign [signed_item clocks port_skew/func/$corner/clk_core \
             {^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); (\d+) of (\d+) port}] \
    skew limit register arrival mean over count
  figure clock $corner [format "port skew %.1f ps at %s, limit %.1f, %d port registers, %d over (sign-off)" \
                          [expr { $skew * 1000.0 }] $register [expr { $limit * 1000.0 }] $count $over]
}
lassign [signed_item clocks slew/func/TT {^([0-9.]+) ps \(at most ([0-9.]+)\)}] slew limit
figure clock slew "$slew ps at TT, limit $limit (sign-off)"

# constraints as the views carry them
set port_rows {
  "crossbar inputs" {req_valid req_data* rsp_ready rst_n}
  "crossbar outputs" {req_ready rsp_valid rsp_data*}
  "walker inputs" {walk_credit fill_valid fill_data*}
  "walker outputs" {walk_valid walk_data* walk_enable fill_ready}
  "scan inputs" {scan_in*}
  "scan enable" {scan_en}
  "scan outputs" {scan_out*}
}
foreach {mode corner} {func slow func fast shift slow shift fast} {
  set budgets {}
  set references {}
  foreach line [split [read_file $views/kittiwake_trq_${mode}_$corner.sdc] "\n"] {
    if { [regexp {^create_clock -name clk_core -period ([0-9.]+)} $line -> period] } {
      figure constraints "$mode $corner" "period $period ps"
    }
    set budget {^set_(input|output)_delay ([-0-9.]+) .* -(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\] }
    append budget {\[get_ports \{([^\}]+)\}\]$}
    if { ![regexp $budget $line -> direction delay side reference port] } {
      continue
    }
    lappend references $reference
    set row ""
    foreach {candidate patterns} $port_rows {
      foreach pattern $patterns {
        if { [string match $pattern $port] } {
          set row $candidate
        }
      }
    }
    if { $row eq "" } {
      fail "$mode $corner SDC: port $port is in no row of the budget table"
    }
    dict lappend budgets $row "$side [format %g $delay]"
  }
  foreach {row patterns} $port_rows {
    if { ![dict exists $budgets $row] } {
      fail "$mode $corner SDC: no budget for the $row"
    }
    figure constraints "$mode $corner" $row [join [lsort -unique [dict get $budgets $row]] ", "]
  }
  figure constraints "$mode $corner" "reference pin [lsort -unique $references]"
}

# timing models
proc liberty_pins { path } {
  set pins {}
  set stack {}
  set pin ""
  set arc {}
  set table ""
  set time_unit ""
  set load_unit ""
  foreach line [split [read_file $path] "\n"] {
    if { [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name] } {
      lappend stack $kind
      if { $kind eq "pin" } {
        set pin $name
        dict set pins $pin arcs {}
      } elseif { $kind eq "timing" } {
        set arc {}
      } else {
        set table $kind
      }
    } elseif { [regexp {^\s*\}\s*$} $line] } {
      if { [lindex $stack end] eq "timing" } {
        dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
      }
      set stack [lrange $stack 0 end-1]
    } elseif { [regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$} $line -> key value] } {
      set group [lindex $stack end]
      if { $group eq "pin" && $key in {direction capacitance} } {
        dict set pins $pin $key $value
      } elseif { $group eq "timing" && $key in {timing_type related_pin} } {
        dict set arc $key $value
      } elseif { $group eq "library" && $key eq "time_unit" } {
        set time_unit $value
      }
    } elseif { [regexp {^\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> key numbers] } {
      dict set arc $table $key [split [string map {" " ""} $numbers] ,]
    } elseif { [regexp {^\s*capacitive_load_unit\s*\(\s*(\S+?)\s*,\s*(\w+)\s*\)} $line -> scale unit] } {
      set load_unit "$scale $unit"
    }
  }
  if { $time_unit ne "1ps" || $load_unit ne "1 fF" } {
    fail "$path: time unit '$time_unit' and load unit '$load_unit', not 1ps and 1 fF"
  }
  if { [llength $stack] != 0 } {
    fail "$path: [llength $stack] groups left open"
  }
  return $pins
}

proc at_load { table load } {
  set index [dict get $table index_1]
  set values [dict get $table values]
  for { set i 1 } { $i < [llength $index] } { incr i } {
    set low [lindex $index [expr { $i - 1 }]]
    set high [lindex $index $i]
    if { $load >= $low && $load <= $high } {
      set start [lindex $values [expr { $i - 1 }]]
      return [expr { $start + ([lindex $values $i] - $start) * ($load - $low) / ($high - $low) }]
    }
  }
  fail "$load fF lies outside the table's loads $index"
}

# largest value of either edge over the matching pins, and its pin
proc worst_arc { pins patterns type { load "" } } {
  set worst ""
  set worst_pin ""
  dict for {pin data} $pins {
    set match 0
    foreach pattern $patterns {
      set match [expr { $match || [string match $pattern $pin] }]
    }
    if { !$match } {
      continue
    }
    foreach arc [dict get $data arcs] {
      if { [dict get $arc timing_type] ne $type } {
        continue
      }
      foreach kind {rise_constraint fall_constraint cell_rise cell_fall} {
        if { ![dict exists $arc $kind] } {
          continue
        }
        if { $load eq "" } {
          set value [lindex [dict get $arc $kind values] 0]
        } else {
          set value [at_load [dict get $arc $kind] $load]
        }
        if { $worst eq "" || $value > $worst } {
          set worst $value
          set worst_pin $pin
        }
      }
    }
  }
  if { $worst eq "" } {
    fail "no $type arc on $patterns"
  }
  return [list [format %.1f $worst] $worst_pin]
}

set model_inputs {
  "request inputs" {req_valid req_data*}
  "rsp_ready" {rsp_ready}
  "rst_n" {rst_n}
  "walk_credit" {walk_credit}
  "fill inputs" {fill_valid fill_data*}
  "scan_in" {scan_in*}
}
set model_outputs {
  "request and response ports" {req_ready rsp_valid rsp_data*}
  "walker and fill ports" {walk_valid walk_enable walk_data* fill_ready}
  "scan_out" {scan_out*}
}
foreach corner {slow fast} {
  set pins [liberty_pins $views/kittiwake_trq_$corner.lib]
  if { ![dict exists $pins clk_core capacitance] } {
    fail "the $corner model has no clk_core capacitance"
  }
  figure model $corner "clk_core [format %.1f [dict get $pins clk_core capacitance]] fF"
  set shortest ""
  set longest ""
  foreach arc [dict get $pins clk_core arcs] {
    foreach kind {cell_rise cell_fall} {
      set value [lindex [dict get $arc $kind values] 0]
      set type [dict get $arc timing_type]
      if { $type eq "min_clock_tree_path" && ($shortest eq "" || $value < $shortest) } {
        set shortest $value
      } elseif { $type eq "max_clock_tree_path" && ($longest eq "" || $value > $longest) } {
        set longest $value
      }
    }
  }
  if { $shortest eq "" || $longest eq "" } {
    fail "the $corner model has no clock tree path"
  }
  figure model $corner [format "clock tree path %.1f to %.1f" $shortest $longest]
  foreach {row patterns} $model_inputs {
    lassign [worst_arc $pins $patterns setup_rising] setup setup_pin
    lassign [worst_arc $pins $patterns hold_rising] hold hold_pin
    figure model $corner $row "setup $setup ($setup_pin)" "hold $hold ($hold_pin)"
  }
  foreach {row patterns} $model_outputs {
    lassign [worst_arc $pins $patterns rising_edge 10.0] delay delay_pin
    figure model $corner $row "clock to output $delay at 10 fF ($delay_pin)"
  }
  set scan_worst {}
  set other ""
  dict for {pin data} $pins {
    if { ![dict exists $data capacitance] || $pin in {VDD VSS} } {
      continue
    }
    set capacitance [dict get $data capacitance]
    if { [regexp {^(scan_in|scan_out)\[} $pin -> bus] } {
      if { ![dict exists $scan_worst $bus] || $capacitance > [lindex [dict get $scan_worst $bus] 0] } {
        dict set scan_worst $bus [list $capacitance $pin]
      }
    } elseif { $other eq "" || $capacitance > [lindex $other 0] } {
      set other [list $capacitance $pin]
    }
  }
  if { [dict size $scan_worst] != 2 || $other eq "" } {
    fail "the $corner model lacks scan or functional pin capacitances"
  }
  dict for {bus worst} $scan_worst {
    figure model $corner "largest $bus [lindex $worst 1] [format %.1f [lindex $worst 0]] fF"
  }
  figure model $corner "largest other pin [lindex $other 1] [format %.1f [lindex $other 0]] fF"
  foreach supply {VDD VSS} {
    if { ![dict exists $pins $supply direction] } {
      fail "the $corner model has no pin $supply"
    }
    figure model $corner "$supply [dict get $pins $supply direction], [llength [dict get $pins $supply arcs]] arcs"
  }
}

# scan chains
set lengths {}
set lines [split [string trim [read_file $views/scan_chains.tsv]] "\n"]
if { [lindex $lines 0] ne "chain\tposition\tinstance\tinverted" } {
  fail "scan_chains.tsv: header '[lindex $lines 0]'"
}
foreach line [lrange $lines 1 end] {
  if { ![regexp {^(\d+)\t(\d+)\t\S+\t[01]$} $line -> chain position] } {
    fail "scan_chains.tsv: unread line '$line'"
  }
  if { $position != [expr { [dict exists $lengths $chain] ? [dict get $lengths $chain] : 0 }] } {
    fail "scan_chains.tsv: chain $chain skips to position $position"
  }
  dict incr lengths $chain
}
set flops 0
foreach chain [lsort -integer [dict keys $lengths]] {
  figure scan chain $chain "[dict get $lengths $chain] flops"
  incr flops [dict get $lengths $chain]
}
figure scan chains "[dict size $lengths] chains, $flops flops"
set verdicts [regexp -all -inline -line {^SCAN SHIFT \S+.*$} [read_file $build/checks/scan_shift/sim.log]]
if { [llength $verdicts] != 1 } {
  fail "checks/scan_shift/sim.log: [llength $verdicts] verdicts, not one"
}
figure scan check-scan [lindex $verdicts 0]

# power and drop
lassign [signed_item power total {^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$}] \
  total run mode corner
figure power total "[format %.1f [signed power_mw]] mW" "$run, mode $mode, corner $corner"
figure power SRAMs "[format %.1f [signed macro_power_mw]] mW"
foreach net_name {VDD VSS} {
  lassign [signed_item ir drop/$net_name {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)}] \
    percent limit millivolts place
  figure power "drop $net_name" "[format %.2f $percent]%" "$millivolts mV" "limit $limit%" "at $place"
}

# view readback
set readback 0
set verdict ""
foreach line [split [read_file $build/views_check.log] "\n"] {
  if { [regexp {^views-check: (func|shift)\s+(slow|fast)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|FAIL)$} \
          $line -> mode corner check signed_slack read_slack difference result] } {
    figure readback $mode $corner $check "sign-off $signed_slack" "readback $read_slack" \
      "difference $difference" $result
    incr readback
  } elseif { [regexp {^views-check: pass (netlist|lef|liberty) (.*)$} $line -> kind text] } {
    figure readback $kind $text
  } elseif { [regexp {^views-check: pass views of 6_final.odb ([0-9a-f]+),} $line -> prefix] } {
    if { ![string match $prefix* $digest] } {
      fail "views_check.log read views of another database ($prefix)"
    }
  } elseif { [regexp {^views-check: (PASS|FAIL)} $line -> verdict] } {
    figure readback verdict [string range $line 13 end]
  }
}
if { $readback != 8 || $verdict eq "" } {
  fail "views_check.log gives $readback of 8 slacks and verdict '$verdict'"
}

# route correlation and stage losses
set correlation [split [read_file $build/flow/logs/asap7/kittiwake_trq/base/correlation.log] "\n"]
set summary [lsearch -regexp $correlation {^endpoints\s+mean error}]
set pattern {^(\d+)\s+([-+0-9.]+%)\s+([-+0-9.]+%)\s+([-+0-9.]+%)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)$}
if { $summary < 0 || ![regexp $pattern [lindex $correlation [expr { $summary + 1 }]] \
                         -> endpoints mean magnitude worst beyond missing changed result] } {
  fail "correlation.log: no summary of the path comparison"
}
set worst_line [lsearch -inline -regexp $correlation {^Worst endpoint: }]
if { $worst_line eq "" } {
  fail "correlation.log: no worst endpoint"
}
set source [lsearch -inline -regexp $correlation {^Final timing: }]
if { $source eq "" } {
  fail "correlation.log: no line on the final timing"
}
figure correlation [string range $source 14 end]
figure correlation "$endpoints paths" "mean $mean" "mean magnitude $magnitude" "worst $worst" \
  "$beyond beyond 5%" "$changed with changed cells" $result "[lindex $worst_line 2]"
set listed 0
set header [lsearch -regexp $correlation {^beyond 5%\s+estimate}]
if { $header >= 0 } {
  foreach line [lrange $correlation [expr { $header + 1 }] end] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([-+0-9.]+%)\s+(none|\d+ added, \d+ removed, \d+ changed)$} \
             $line -> endpoint estimate final error cells] } {
      break
    }
    figure correlation beyond $endpoint "estimate $estimate" "final $final" $error "changed cells: $cells"
    incr listed
  }
}
if { $listed != $beyond } {
  fail "correlation.log lists $listed paths beyond 5%, its summary $beyond"
}
set stages 0
foreach line $correlation {
  if { [regexp {^(floorplan|place|cts|grt)\s+\S+\.odb\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)\s+(\S+)$} \
          $line -> stage slack loss margin result endpoint] } {
    figure margins $stage "loss $loss ps" "margin $margin" $result $endpoint
    incr stages
  }
}
if { $stages != 4 } {
  fail "correlation.log: $stages of 4 stage rows"
}

# what sign-off left out
lassign [signed_note drc {ran on (\d+) of the die's (\d+) windows}] windows all_windows
figure limits drc "deck ran on $windows of $all_windows windows"
lassign [signed_note lvs {^(asap7 has no LVS deck.*)$}] note
figure limits lvs $note
foreach pattern {{^(compared only with .*)$} {^(outputs not compared: .*)$}} {
  lassign [signed_note equiv $pattern] note
  figure limits equivalence $note
}
lassign [signed_note corners {^(one set of RC rules .*)$}] note
figure limits parasitics $note [join [lmap corner {SS TT FF} {
  format "%s %.2f pF" $corner [signed wire_capacitance_${corner}_pf] }] ", "]
