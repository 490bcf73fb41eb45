set corner $::env(REPORT_CORNER)
set sdc constraints/bpu_func.sdc
set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
set lefs $::env(REPORT_LEFS)
set libs $::env(REPORT_LIBS)
set reference_ps $::env(REPORT_REFERENCE_PS)
set out [open $::env(REPORT_OUT) w]

proc fail {message} {
  puts "FAIL $message"
  exit 1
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

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set period_ps 1250.0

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

puts $out "mode func, $corner corner, $check, parasitics $spef"
puts $out ""
puts $out [format "%-58s %9s %7s  %s" "risk or stage" "slack ps" period "start -> end"]
set ranking {}
foreach {name spec} $rows {
  set result [worst $spec]
  if {![llength $result] && $side eq "min" && [string match "register port*" $name]} {
    puts $out [format "%-58s %9s %7s  %s" $name none "" "set_false_path -hold lifts the crossing's hold check"]
    continue
  }
  if {![llength $result]} {
    fail "$name: no timed path"
  }
  lassign $result slack start end
  set note ""
  if {[regexp {u_sram|u_rf} "$start $end"]} {
    set note "  (estimate: typical-only memory view)"
  }
  puts $out [format "%-58s %+9.1f %6.1f%%  %s -> %s%s" $name $slack [expr {100 * $slack / $period_ps}] $start $end $note]
  if {[string match cycle* $name] || [string match snapshot* $name] || [string match prediction* $name] || [string match squash* $name]} {
    lappend ranking [list $slack $name]
  }
}

# block totals against the sign-off run
set total [worst {}]
lassign $total slack start end
puts $out ""
puts $out [format "block worst %s: %+.1f ps, %s -> %s" $check $slack $start $end]
if {abs($slack - $reference_ps) > 1.0} {
  puts $out [format "FAIL the sign-off run gave %+.1f ps" $reference_ps]
  close $out
  fail [format "worst %s %+.1f ps is not within 1 ps of the sign-off's %+.1f ps" $check $slack $reference_ps]
}
puts $out [format "within 1 ps of the sign-off run's %+.1f ps" $reference_ps]

if {$side eq "max"} {
  puts $out ""
  puts $out "stages in the order in which a shorter period would fail them:"
  foreach item [lsort -real -index 0 $ranking] {
    lassign $item slack name
    puts $out [format "  %-58s %+9.1f ps, fails below a period of about %.0f ps" $name $slack [expr {$period_ps - $slack}]]
  }
}
close $out
