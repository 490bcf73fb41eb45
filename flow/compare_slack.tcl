set step $::env(COMPARE_STEP)
set layout $::env(COMPARE_LAYOUT)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_lines {file} {
  if {![file readable $file]} {
    fail "missing input $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {$lines eq [list {}]} {
    return {}
  }
  return $lines
}

# clk period of the grade
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) <= 0} {
  fail "CLK_PERIOD_PS does not give the clk period"
}
set period_ps [format %.0f $::env(CLK_PERIOD_PS)]
if {$step ni {ends paths}} {
  fail "unknown step $step"
}
if {$mode ni {func shift capture}} {
  fail "unknown mode $mode"
}
switch -- $corner {
  SS { set side max }
  FF { set side min }
  default { fail "unknown corner $corner" }
}
set check [expr {$side eq "max" ? "setup" : "hold"}]
set header [join [list layout $layout mode $mode corner $corner check $check period $period_ps] \t]

# The query names the endpoints to trace and the points of each change net. With nothing to trace, the
# session writes its header and end line without loading the layout.
if {$step eq "paths"} {
  set traces {}
  set throughs {}
  foreach line [read_lines $::env(COMPARE_QUERY)] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      trace {
        if {[llength $fields] != 2} {
          fail "unparsed line in $::env(COMPARE_QUERY): $line"
        }
        lappend traces [lindex $fields 1]
      }
      through {
        if {[llength $fields] < 2} {
          fail "unparsed line in $::env(COMPARE_QUERY): $line"
        }
        lappend throughs [lindex $fields 1] [lrange $fields 2 end]
      }
      default {
        fail "unparsed line in $::env(COMPARE_QUERY): $line"
      }
    }
  }
  if {![llength $traces] && ![llength $throughs]} {
    set channel [open $out.new w]
    puts $channel $header
    puts $channel [join [list end 0] \t]
    close $channel
    file rename -force $out.new $out
    exit 0
  }
}

# inputs
set netlist $layout/layout/final.v
set spef $layout/parasitics/$corner.spef
set sdc constraints/bpu_$mode.sdc
set lefs $::env(REPORT_LEFS)
set libs $::env(REPORT_LIBS)
if {![llength $libs] || ![llength $lefs]} {
  fail "no libraries or LEFs given"
}
foreach file [concat $lefs $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# layout at one corner, in one mode
# The LEFs are read so that the port budgets count from the same reference register as in sign-off.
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

proc pins_of_net {net} {
  set names {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend names [get_full_name $pin]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend names [get_full_name $port]
  }
  lsort -unique $names
}

set channel [open $out.new w]
puts $channel $header

# slack of every endpoint of the timer's graph, and the pins of each change net
# Slacks are read as pin properties only. A path search after a property query in the same session
# crashed the timer, so paths have a session of their own.
if {$step eq "ends"} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {$slack eq "INF"} {
      set slack none
    } elseif {![string is double -strict $slack]} {
      close $channel
      fail "unparsed $property '$slack' at [get_full_name $pin]"
    }
    puts $channel [join [list endpoint [get_full_name $pin] $slack] \t]
    incr count
  }
  if {!$count} {
    close $channel
    fail "no endpoint in the timer's graph"
  }
  # Port budgets count from the clock arrival at one register near the mean, which the constraints pick on
  # each layout, so a port path moves with that arrival.
  foreach clock {clk cfg_clk} {
    set options [at_mean_arrival $clock]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} {
      close $channel
      fail "the constraints give $clock no reference register"
    }
    set pin [lindex $options [expr {$at + 1}]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock] || [dict size [dict get $times $clock]] != 1} {
      close $channel
      fail "no clock arrival of $clock at [get_full_name $pin]"
    }
    set arrivals [list [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]]
    foreach early_late {min max} {
      set found {}
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $early_late] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          lappend found $time
        }
      }
      if {[llength $found] != 1} {
        close $channel
        fail "no $early_late clock arrival of $clock at [get_full_name $pin]"
      }
      lappend arrivals [expr {[lindex $found 0] * 1e12}]
    }
    puts $channel [join [concat [list reference $clock [get_full_name $pin]] [lmap value $arrivals { format %.4f $value }]] \t]
  }
  foreach name [read_lines $::env(COMPARE_NET_NAMES)] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      puts $channel [join [list net $name absent] \t]
    } else {
      puts $channel [join [concat [list net $name present] [pins_of_net $net]] \t]
    }
  }
  puts $channel [join [list end $count] \t]
}

# nets of a path, the clock network included, in path order
proc path_nets {path} {
  set nets {}
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      set name [get_full_name $pin]
    } else {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set name [get_full_name $net]
    }
    if {[lindex $nets end] ne $name} {
      lappend nets $name
    }
  }
  return $nets
}

# nets at the other inputs of every cell that a path passes, the launching register aside
# The timer keeps one slew a pin, the worst over the cell's arcs, so a change net at another input of a cell
# on the path moves the path too.
proc side_nets {path launch} {
  set nets {}
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set pins [$path pins]
  foreach output [lrange $pins 0 end-1] input [lrange $pins 1 end] {
    if {[$output is_top_level_port] || [$input is_top_level_port]} {
      continue
    }
    set instance [$output instance]
    set name [get_full_name $instance]
    if {$name ne [get_full_name [$input instance]] || $name eq $launch} {
      continue
    }
    set entry [get_full_name $input]
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_load] && [get_full_name $pin] ne $entry} {
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
          lappend nets [get_full_name $net]
        }
      }
    }
    $iterator finish
  }
  lsort -unique $nets
}

# worst path end over every path group, for the search arguments given
proc worst_end {args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $::side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# worst path to each endpoint, with the nets of its data path and of its launch and capture clocks and the
# nets at the other inputs of their cells, and the worst path through the points of each change net that this
# layout has
if {$step eq "paths"} {
  set count 0
  foreach name $traces {
    incr count
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts $channel [join [list path $name absent] \t]
      continue
    }
    set worst [worst_end -to $pin]
    if {$worst eq ""} {
      puts $channel [join [list path $name none] \t]
      continue
    }
    set slack [format %.6f [expr {[$worst slack] * 1e12}]]
    set start [get_full_name [get_property $worst startpoint]]
    set launch [expr {[string first / $start] < 0 ? "" : [string range $start 0 [expr {[string last / $start] - 1}]]}]
    set nets [path_nets [$worst path]]
    set sides [side_nets [$worst path] $launch]
    if {![$worst is_output_delay]} {
      set nets [concat $nets [path_nets [$worst target_clk_path]]]
      set sides [lsort -unique [concat $sides [side_nets [$worst target_clk_path] $launch]]]
    }
    puts $channel [join [concat [list path $name $slack $start [llength $nets]] $nets $sides] \t]
  }
  foreach {net points} $throughs {
    incr count
    set pins {}
    foreach point $points {
      set pin [sta::find_pin $point]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      puts $channel [join [list through $net absent] \t]
      continue
    }
    set worst [worst_end -through $pins]
    if {$worst eq ""} {
      puts $channel [join [list through $net none [llength $pins]] \t]
      continue
    }
    set slack [format %.6f [expr {[$worst slack] * 1e12}]]
    puts $channel [join [list through $net $slack [llength $pins] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [$worst pin]]] \t]
  }
  puts $channel [join [list end $count] \t]
}

close $channel
file rename -force $out.new $out
