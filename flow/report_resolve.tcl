set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
set lefs $::env(REPORT_LEFS)
set libs $::env(REPORT_LIBS)
set resolve_ps $::env(REPORT_RESOLVE_PS)
set derived $::env(REPORT_SDC)
set sdc constraints/bpu_func.sdc

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [concat $lefs $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# constraints of the grade with the resolve inputs at a fixed delay in place of their share of the period
set channel [open $sdc]
set text [read $channel]
close $channel
set pattern {-max [expr {$clk_period * 544 / 1000.0}] [get_ports {res_*}]}
if {[string first $pattern $text] < 0 || [string first $pattern $text] != [string last $pattern $text]} {
  fail "$sdc: the resolve budget is not one line of the expected form"
}
set channel [open $derived w]
puts -nonewline $channel [string map [list $pattern "-max $resolve_ps \[get_ports {res_*}\]"] $text]
close $channel

# routed block at SS, mode func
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
read_sdc $derived

proc worst {args} {
  set best {}
  foreach path_end [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
    }
  }
  if {![llength $best]} {
    fail "no timed path for $args"
  }
  format "%+.1f ps, %s -> %s" {*}$best
}

set failing 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
  incr failing
}

set out [open $::env(REPORT_OUT) w]
puts $out "mode func, SS corner, setup, clk period $::env(CLK_PERIOD_PS) ps, resolve inputs at $resolve_ps ps, parasitics $spef"
puts $out "from the resolve pins: [worst -from [get_ports res_*]]"
puts $out "block worst: [worst]"
puts $out "failing endpoints: $failing"
close $out
