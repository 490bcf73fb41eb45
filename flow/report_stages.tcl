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
puts $out [format "%-62s %9s %7s  %s" "risk or stage" "slack ps" period "start -> end"]
set ranking {}
set row_worst {}
lappend rows "other paths ($other_count endpoints in no row above)" other
foreach {name spec} $rows {
  if {$spec eq "other"} {
    set result $others
  } else {
    set result [worst $spec]
  }
  if {![llength $result] && $side eq "min" && [string match "register port*" $name]} {
    puts $out [format "%-62s %9s %7s  %s" $name none "" "set_false_path -hold lifts the crossing's hold check"]
    continue
  }
  if {![llength $result] && $spec eq "other"} {
    puts $out [format "%-62s %9s %7s  %s" $name none "" "every endpoint is in a row above"]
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
  puts $out [format "%-62s %+9.1f %6.1f%%  %s -> %s%s" $name $slack [expr {100 * $slack / $period_ps}] $start $end $note]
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

if {$side eq "max"} {
  puts $out ""
  puts $out "stages in the order in which a shorter period would fail them:"
  foreach item [lsort -real -index 0 $ranking] {
    lassign $item slack name
    puts $out [format "  %-62s %+9.1f ps, fails below a period of about %.0f ps" $name $slack [expr {$period_ps - $slack}]]
  }
}
close $out
