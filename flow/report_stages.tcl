set corner $::env(REPORT_CORNER)
set sdc constraints/bpu_func.sdc
set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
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
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# final layout at one corner, mode func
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

# functional data pins only: the scan inputs have a row of their own
proc data_pins {args} {
  get_pins -quiet [lmap pattern $args { string cat $pattern /D }]
}
proc memory_inputs {instances names} {
  set patterns {}
  foreach instance $instances {
    foreach name $names {
      lappend patterns $instance/$name
    }
  }
  get_pins -quiet $patterns
}
set rams [lmap bank [get_cells -quiet u_large_*.u_bank_*.u_sram] { get_full_name $bank }]
set regfiles [lmap file [get_cells -quiet u_snapshot.u_rf_*.u_rf] { get_full_name $file }]
if {[llength $rams] != 8 || [llength $regfiles] != 2} {
  fail "expected 8 RAMs and 2 register files, found [llength $rams] and [llength $regfiles]"
}

# risks and stages by the registers that end them
set rows [list \
  "risk: recency stack and its restore" [list -to [data_pins u_recency.* u_record.restore*]] \
  "risk: tables into the adder tree" [list -to [data_pins u_sum.*]] \
  "risk: bank select in the RAM read cycle" [list -to [data_pins u_large_*.weight*]] \
  "cycle 0: lookup input registers" [list -to [data_pins u_lookup.valid_1* u_lookup.type_1* u_lookup.tag_1* u_lookup.pc_1*]] \
  "cycle 1: hash, recency stack, RAM inputs, indices" [list -to [concat \
    [data_pins u_lookup.valid_2* u_lookup.reuse_2* u_lookup.tag_2* u_lookup.path_2* u_recency.* u_large_*.column_2* \
      small_table*.u_small.index_2* u_record.entry*.lookup_value*] \
    [memory_inputs $rams {addr_in* ce_in we_in wd_in*}]]] \
  "cycle 2: RAM read, column and bank select, snapshot write" [list -to [concat \
    [data_pins u_large_*.weight* small_table*.u_small.weight* u_lookup.valid_3* u_lookup.tag_3* u_lookup.path_3*] \
    [memory_inputs $regfiles {waddr_in* wen_in wdata_in*}]]] \
  "cycle 3: transfer function, first adder levels" [list -to [data_pins u_sum.partial* u_lookup.valid_4* u_lookup.tag_4* u_lookup.path_4*]] \
  "cycle 4: rest of the adder tree" [list -to [data_pins u_sum.sum* u_lookup.valid_5* u_lookup.tag_5* u_lookup.path_5*]] \
  "cycle 5: threshold, prediction registers, history push" [list -to [data_pins u_sum.prd_* u_history.* \
    u_record.entry*.predict_value* u_lookup.tag_6*]] \
  "prediction outputs" [list -to [get_ports prd_*]] \
  "squash of lookups in flight (live bits)" [list -to [data_pins u_lookup.live_*]] \
  "snapshot read from res_tag" [list -from [get_ports res_tag*] -to [memory_inputs $regfiles {raddr_in* ren_in}]] \
  "register port, cfg_clk to clk" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
  "register port, clk to cfg_clk" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
  "scan chains (scan inputs)" [list -to [get_pins -quiet */SI]] \
]

# the CONTROL bit that gates the direction, where the netlist has it
set disable [get_cells -quiet u_regs.predict_disable*]
if {[llength $disable]} {
  lappend rows "CONTROL.PREDICT_DISABLE to prediction and history" [list -from $disable]
}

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
  foreach {option objects} $spec {
    if {![llength $objects]} {
      fail "$name: $option matches nothing"
    }
  }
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
# Port budgets count from a register near the mean clock arrival. This timer and sign-off's can pick
# different ones there, whose late arrivals differ by up to about 2.5 ps, so the block totals agree to 3 ps.
if {abs($slack - $reference_ps) > 3.0} {
  puts $out [format "FAIL the sign-off run gave %+.1f ps" $reference_ps]
  close $out
  fail [format "worst %s %+.1f ps is not within 3 ps of the sign-off's %+.1f ps" $check $slack $reference_ps]
}
puts $out [format "within 3 ps of the sign-off run's %+.1f ps" $reference_ps]

if {$side eq "max"} {
  puts $out ""
  puts $out "stages in the order in which a shorter period would fail them:"
  foreach item [lsort -real -index 0 $ranking] {
    lassign $item slack name
    puts $out [format "  %-58s %+9.1f ps, fails below a period of about %.0f ps" $name $slack [expr {$period_ps - $slack}]]
  }
}
close $out
