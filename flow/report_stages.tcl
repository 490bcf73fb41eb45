package require json

set corner $::env(REPORT_CORNER)
set sdc constraints/bpu_func.sdc
set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
set lefs $::env(REPORT_LEFS)
set libs $::env(REPORT_LIBS)
set reference_file $::env(REPORT_REFERENCE)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# clk period of the grade
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) <= 0} {
  fail "CLK_PERIOD_PS does not give the clk period"
}
set period_ps [expr {double($::env(CLK_PERIOD_PS))}]

# worst slack of the sign-off run at the same grade, mode func, setup at SS and hold at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
if {![file readable $reference_file]} {
  fail "no sign-off report $reference_file"
}
set file [open $reference_file]
set text [read $file]
close $file
if {[catch {json::json2dict $text} report] || ![dict exists $report figures]} {
  fail "cannot read the figures of $reference_file"
}
set figures [dict get $report figures]
foreach key [list ${check}_slack_func_${corner}_ns period_clk_ns] {
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    fail "$reference_file has no figure $key"
  }
}
set reference_ps [expr {[dict get $figures ${check}_slack_func_${corner}_ns] * 1000.0}]
set reference_period_ps [expr {[dict get $figures period_clk_ns] * 1000.0}]
if {abs($reference_period_ps - $period_ps) > 0.01} {
  fail [format "the sign-off run of %s timed clk at %.0f ps, not %.0f ps" $reference_file $reference_period_ps $period_ps]
}

# setup floors of each row, from the flow settings
# The floors hold the grade that they were set for, so another period reports without them.
set floors_apply 0
if {$side eq "max"} {
  if {![info exists ::env(REPORT_SETTINGS)] || ![file readable $::env(REPORT_SETTINGS)]} {
    fail "no flow settings to take the stage floors from"
  }
  source $::env(REPORT_SETTINGS)
  foreach name {stage_floor_period stage_floor_cap stage_floor_margin stage_floor_minimum} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
      fail "$::env(REPORT_SETTINGS) gives no figure $name"
    }
  }
  if {![info exists stage_slack_release_2_2] || [catch {dict size $stage_slack_release_2_2}]} {
    fail "$::env(REPORT_SETTINGS) gives no table stage_slack_release_2_2"
  }
  set floors_apply [expr {abs($stage_floor_period - $period_ps) < 0.01}]
  foreach name {stage_floor_fast_period stage_floor_fast} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
      fail "$::env(REPORT_SETTINGS) gives no figure $name"
    }
  }
  if {abs($stage_floor_fast_period - $period_ps) < 0.01} {
    set floors_apply 1
    set floor_fixed $stage_floor_fast
  }
}
set floor_failures {}
set floor_rows {}

# release 2.2 slack, floor and verdict of one row
# At the fastest grade every row has the one floor, and the release 2.2 column stays empty.
proc floor_verdict {key slack} {
  global stage_slack_release_2_2 stage_floor_cap stage_floor_margin stage_floor_minimum floor_failures floor_rows
  dict set floor_rows $key 1
  if {[info exists ::floor_fixed]} {
    set floor $::floor_fixed
    if {$slack eq "none"} {
      lappend floor_failures "$key has no setup slack to hold to its floor"
      return [list - [format %+.1f $floor] unknown]
    }
    if {[format %.1f $slack] < $floor} {
      lappend floor_failures [format "%s %+.1f ps is under its floor of %+.1f ps" $key $slack $floor]
      return [list - [format %+.1f $floor] FAIL]
    }
    return [list - [format %+.1f $floor] pass]
  }
  if {![dict exists $stage_slack_release_2_2 $key]} {
    lappend floor_failures "$key has no release 2.2 slack, so its floor is unknown"
    return {none none unknown}
  }
  set before [dict get $stage_slack_release_2_2 $key]
  if {![string is double -strict $before]} {
    lappend floor_failures "$key has an unparsed release 2.2 slack '$before'"
    return {none none unknown}
  }
  set floor [expr {max($stage_floor_minimum, min($stage_floor_cap, $before - $stage_floor_margin))}]
  set columns [list [format %+.1f $before] [format %+.1f $floor]]
  if {$slack eq "none"} {
    lappend floor_failures "$key has no setup slack to hold to its floor"
    return [concat $columns unknown]
  }
  if {[format %.1f $slack] < $floor} {
    lappend floor_failures [format "%s %+.1f ps is under its floor of %+.1f ps (release 2.2 %+.1f ps)" $key $slack $floor $before]
    return [concat $columns FAIL]
  }
  return [concat $columns pass]
}

# inputs
if {![llength $libs]} {
  fail "no libraries given"
}
foreach file [concat $lefs $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# final layout at one corner, mode func
# The SDC procedures of sign-off leave the memories out of the mean clock arrival only where they find their LEF masters,
# as in sign-off's own session. Without the LEFs the port budgets counted from another register, 1.4 ps later
# on the layout of release 1.1.
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design bpu
read_spef $spef
set clock_tree_built 1
read_sdc $sdc

source flow/report_rows.tcl

# worst path of a row over all path groups, read before the next search frees it
proc worst {spec} {
  set best {}
  foreach path_end [find_timing_paths -path_delay $::side {*}$spec -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
    }
  }
  return $best
}

# worst path to every timed endpoint
set endpoints [dict create]
foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $endpoints $pin] || $slack < [lindex [dict get $endpoints $pin] 0]} {
    dict set endpoints $pin [list $slack [get_full_name [get_property $path_end startpoint]] $pin]
  }
}
if {![dict size $endpoints]} {
  fail "no timed endpoint"
}
if {![info exists ::env(REPORT_ROWS)] || $::env(REPORT_ROWS) eq ""} {
  fail "REPORT_ROWS does not name the rows file"
}

# A row that names only its endpoints holds every path to them. The last row takes the endpoints that no
# such row holds, so the worst of all rows is the block's worst.
set covered [dict create]
foreach {name spec} $rows {
  if {[llength $spec] == 2 && [lindex $spec 0] eq "-to"} {
    foreach object [lindex $spec 1] {
      dict set covered [get_full_name $object] 1
    }
  }
}
set others {}
set other_count 0
dict for {pin result} $endpoints {
  if {[dict exists $covered $pin]} {
    continue
  }
  incr other_count
  if {![llength $others] || [lindex $result 0] < [lindex $others 0]} {
    set others $result
  }
}

set out [open $::env(REPORT_OUT) w]
puts $out "mode func, $corner corner, $check, clk period [format %.0f $period_ps] ps, parasitics $spef"
puts $out ""
if {$floors_apply} {
  puts $out [format "%-62s %9s %7s %7s %7s %-7s  %s" "risk or stage" "slack ps" period "2.2 ps" floor verdict "start -> end"]
} else {
  puts $out [format "%-62s %9s %7s  %s" "risk or stage" "slack ps" period "start -> end"]
}
set ranking {}
set row_worst {}
set row_lines {}
lappend rows "other paths ($other_count endpoints in no row above)" other
foreach {name spec} $rows {
  if {$spec eq "other"} {
    set result $others
  } else {
    set result [worst $spec]
  }
  set key [expr {$spec eq "other" ? "other paths" : $name}]
  if {![llength $result] && $side eq "min" && [string match "register port*" $name]} {
    puts $out [format "%-62s %9s %7s  %s" $name none "" "set_false_path -hold lifts the crossing's hold check"]
    lappend row_lines [join [list stage $key none "" ""] \t]
    continue
  }
  if {![llength $result] && $spec eq "other"} {
    if {$floors_apply} {
      lassign [floor_verdict $key none] before floor verdict
      puts $out [format "%-62s %9s %7s %7s %7s %-7s  %s" $name none "" $before $floor $verdict "every endpoint is in a row above"]
    } else {
      puts $out [format "%-62s %9s %7s  %s" $name none "" "every endpoint is in a row above"]
    }
    lappend row_lines [join [list stage $key none "" ""] \t]
    continue
  }
  if {![llength $result]} {
    close $out
    fail "$name: no timed path"
  }
  lassign $result slack start end
  set note ""
  if {[regexp {u_sram|u_rf} "$start $end"]} {
    set note "  (estimate: typical-only memory view)"
  }
  if {$floors_apply} {
    lassign [floor_verdict $key $slack] before floor verdict
    puts $out [format "%-62s %+9.1f %6.1f%% %7s %7s %-7s  %s -> %s%s" $name $slack [expr {100 * $slack / $period_ps}] \
      $before $floor $verdict $start $end $note]
  } else {
    puts $out [format "%-62s %+9.1f %6.1f%%  %s -> %s%s" $name $slack [expr {100 * $slack / $period_ps}] $start $end $note]
  }
  lappend row_lines [join [list stage $key [format %.1f $slack] $start $end] \t]
  if {![llength $row_worst] || $slack < [lindex $row_worst 0]} {
    set row_worst $result
  }
  if {[regexp {^(cycle|snapshot|prediction|squash|repair|trainer|other)} $name]} {
    lappend ranking [list $slack $name]
  }
}

# worst of all rows against the sign-off run
lassign $row_worst slack start end
puts $out ""
puts $out [format "block worst %s: %+.1f ps, %s -> %s" $check $slack $start $end]
if {abs($slack - $reference_ps) > 1.0} {
  puts $out [format "FAIL the sign-off run gave %+.1f ps (%s)" $reference_ps $reference_file]
  close $out
  fail [format "worst %s %+.1f ps is not within 1 ps of the sign-off's %+.1f ps" $check $slack $reference_ps]
}
puts $out [format "within 1 ps of the sign-off run's %+.1f ps (%s)" $reference_ps $reference_file]

# rows of release 2.2 that the report lost, and the verdict of the floors
if {$floors_apply} {
  dict for {key before} $stage_slack_release_2_2 {
    if {[info exists floor_fixed]} {
      break
    }
    if {![dict exists $floor_rows $key]} {
      lappend floor_failures "$key is a row of release 2.2 that the report no longer has"
    }
  }
  puts $out ""
  if {[llength $floor_failures]} {
    puts $out [format "stage floors at %.0f ps: FAIL" $period_ps]
    foreach message $floor_failures {
      puts $out "FAIL stage floor: $message"
    }
  } else {
    puts $out [format "stage floors at %.0f ps: every one of the %d rows is at or above its floor" $period_ps [dict size $floor_rows]]
  }
} elseif {$side eq "max"} {
  puts $out ""
  puts $out [format "stage floors: none at a clk period of %.0f ps, since they hold the grades of %.0f and %.0f ps only" \
    $period_ps $stage_floor_fast_period $stage_floor_period]
}

if {$side eq "max"} {
  puts $out ""
  puts $out "stages in the order in which a shorter period would fail them:"
  foreach item [lsort -real -index 0 $ranking] {
    lassign $item slack name
    puts $out [format "  %-62s %+9.1f ps, fails below a period of about %.0f ps" $name $slack [expr {$period_ps - $slack}]]
  }
}

# Units are the top-level instances, named by the instance name ahead of the first '.'. An array of them
# (small_table[0] to small_table[15]) is one row. The ports and the cells outside every unit form the top level.
proc unit_of {instance} {
  set dot [string first . $instance]
  if {$dot < 0} {
    return [expr {[string match spare_* $instance] ? "spare cells" : "top level"}]
  }
  regsub {\[[0-9]+\]$} [string range $instance 0 [expr {$dot - 1}]] {[*]} unit
  return $unit
}
set unit_cells [dict create]
set unit_members [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [unit_of $name]
  dict lappend unit_cells $unit $cell
  dict set unit_members $unit [lindex [split $name .] 0] 1
}

# every endpoint with a timed path into exactly one unit row
set graph_endpoints [dict create]
foreach pin [sta::endpoints] {
  dict set graph_endpoints [get_full_name $pin] 1
}
set unit_endpoints [dict create]
dict for {pin result} $endpoints {
  if {![dict exists $graph_endpoints $pin]} {
    close $out
    fail "$pin ends a timed path but is no endpoint of the timer's graph"
  }
  set slash [string last / $pin]
  set unit [expr {$slash < 0 ? "top level" : [unit_of [string range $pin 0 [expr {$slash - 1}]]]}]
  if {![dict exists $unit_cells $unit]} {
    close $out
    fail "endpoint $pin is in no unit row"
  }
  dict lappend unit_endpoints $unit $result
}

# The second figure is the worst path through any data pin of the unit's cells, so it also holds the paths
# that start in the unit or only pass through it. Clock network pins are left out, and so are the ports,
# because the timer gave an input port a slack with no path behind it (-761.5 ps on lkp_pc[0] of the
# release 2.0 layout). Every port path passes a pin of the port's buffer or of the cell it drives.
set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
puts $out ""
puts $out "units: worst $check over the endpoints of each unit, over those that are no scan input, and over every data pin of its cells"
puts $out ""
puts $out [format "%-28s %9s %9s %9s %9s  %s" unit endpoints "ends ps" "no SI ps" "thru ps" "start -> end (thru pin where worse)"]
set units {}
foreach unit [lsort [dict keys $unit_cells]] {
  if {$unit ni {"top level" "spare cells"}} {
    lappend units $unit
  }
}
foreach unit {"top level" "spare cells"} {
  if {[dict exists $unit_cells $unit]} {
    lappend units $unit
  }
}
set total 0
set through_worst {}
foreach unit $units {
  set through {}
  foreach pin [get_pins -quiet -of_objects [dict get $unit_cells $unit]] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {![string is double -strict $slack]} {
      close $out
      fail "unparsed $property '$slack' at [get_full_name $pin]"
    }
    if {![llength $through] || $slack < [lindex $through 0]} {
      set through [list $slack [get_full_name $pin]]
    }
  }
  if {[llength $through] && (![llength $through_worst] || [lindex $through 0] < [lindex $through_worst 0])} {
    set through_worst $through
  }
  set results [expr {[dict exists $unit_endpoints $unit] ? [dict get $unit_endpoints $unit] : {}}]
  set count [llength $results]
  incr total $count
  set worst {}
  set data none
  foreach result $results {
    if {![llength $worst] || [lindex $result 0] < [lindex $worst 0]} {
      set worst $result
    }
    if {![string match */SI [lindex $result 2]] && ($data eq "none" || [lindex $result 0] < $data)} {
      set data [lindex $result 0]
    }
  }
  if {$data ne "none"} {
    set data [format %.1f $data]
  }
  set members [dict size [dict get $unit_members $unit]]
  set label [expr {[string match {*\[\*\]} $unit] ? "$unit ($members)" : $unit}]
  if {![llength $worst]} {
    lassign {none "" ""} slack start end
  } else {
    lassign $worst slack start end
    set slack [format %.1f $slack]
  }
  if {![llength $through]} {
    lassign {none ""} through_slack through_pin
  } else {
    lassign $through through_slack through_pin
    set through_slack [format %.1f $through_slack]
  }
  # pin and path slack agree to rounding, so 0.1 ps is allowed
  if {$slack ne "none" && ($through_slack eq "none" || $through_slack > $slack + 0.1)} {
    close $out
    fail "$unit: the worst $check through its pins ($through_slack ps) is above the worst at its endpoints ($slack ps)"
  }
  set where [expr {$slack eq "none" ? "no timed endpoint" : "$start -> $end"}]
  if {$through_slack ne "none" && ($slack eq "none" || $through_slack < $slack - 0.05)} {
    append where " (thru $through_pin)"
  }
  puts $out [format "%-28s %9d %9s %9s %9s  %s" $label $count $slack $data $through_slack $where]
  lappend row_lines [join [list unit $label $count $slack $start $end $data $through_slack $through_pin] \t]
}
if {$total != [dict size $endpoints]} {
  close $out
  fail "the unit rows hold $total endpoints, not the [dict size $endpoints] with a timed path"
}
if {![llength $through_worst] || abs([lindex $through_worst 0] - [lindex $row_worst 0]) > 0.1} {
  close $out
  fail [format "the worst %s through any pin (%s) is not the block's worst %+.1f ps" $check [join $through_worst " ps at "] [lindex $row_worst 0]]
}
puts $out [format "every one of the %d timed endpoints is in exactly one unit row; %d endpoints of the timer's graph have no timed path" \
  $total [expr {[dict size $graph_endpoints] - $total}]]
close $out

# rows for the reserve table
set rows_file [open $::env(REPORT_ROWS) w]
puts $rows_file [join [list corner $corner $check [format %.0f $period_ps] $netlist $spef] \t]
foreach line $row_lines {
  puts $rows_file $line
}
puts $rows_file [join [list total $total] \t]
puts $rows_file end
close $rows_file

if {[llength $floor_failures]} {
  foreach message $floor_failures {
    puts "FAIL stage floor: $message"
  }
  exit 1
}
