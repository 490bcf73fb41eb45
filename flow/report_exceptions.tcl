set mode $::env(REPORT_MODE)
set sdc constraints/bpu_$mode.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set sdc $::env(REPORT_SDC)
}
set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
set libs $::env(REPORT_LIBS)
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

# final layout at the slow corner
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design bpu
read_spef $spef
set clock_tree_built 1
read_sdc $sdc

# exceptions as written
set text [read [set file [open $sdc]]]
close $file
regsub -all {\\\n} $text { } text
set exceptions {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]} {
    lappend exceptions $line
  }
}
if {![llength $exceptions]} {
  fail "$sdc has no exception"
}

# The line is run again with a recording command in place of the exception command, so its object queries
# give the same objects that the timer holds.
proc parse_exception {line} {
  set command [lindex [split $line] 0]
  uplevel #0 [regsub {^\S+} $line record_exception]
  set spec {}
  set flags {}
  set words $::recorded
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -to - -through {
        incr i
        lappend spec $word [lindex $words $i]
      }
      -setup - -hold {
        lappend flags $word
      }
      -ignore_clock_latency {}
      default {
        if {[string match -* $word] || ![string is double -strict $word]} {
          fail "cannot read '$word' in: $line"
        }
      }
    }
  }
  switch -- $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { set sides [expr {"-hold" in $flags ? "min" : "max"}] }
    set_false_path {
      set sides {}
      if {"-hold" ni $flags} { lappend sides max }
      if {"-setup" ni $flags} { lappend sides min }
    }
  }
  return [list $command $spec $flags $sides]
}
proc record_exception {args} {
  set ::recorded $args
}

# timing endpoints: register and clock gate data pins, memory input pins and output ports
proc endpoint_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return output
  }
  set cell [get_cells -of_objects [get_pins $name]]
  set master [get_property $cell ref_name]
  if {[string match fakeram_* $master] || [string match fakeregfile_* $master]} {
    return memory
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    return register
  }
  return internal
}

proc path_ends {side spec args} {
  find_timing_paths -path_delay $side {*}$spec {*}$args -group_path_count 10000000 -endpoint_path_count 1
}

# Each exception is matched by the timer's own path search with its -from, -through and -to, one worst path per
# endpoint and side, and a false path is first lifted (unset_path_exceptions) so that the paths it removes show.
set covered_all [dict create]
set rows {}
foreach line $exceptions {
  lassign [parse_exception $line] command spec flags sides
  set covered [dict create]
  set internal [dict create]
  set starts [dict create]
  set pairs [dict create]
  foreach side $sides {
    set side_flag [expr {$side eq "max" ? "-setup" : "-hold"}]
    if {$command eq "set_false_path"} {
      unset_path_exceptions $side_flag {*}$spec
      set ends [path_ends $side $spec -unconstrained]
    } else {
      set ends [path_ends $side $spec]
    }
    set found {}
    foreach path_end $ends {
      # the timer gives no startpoint for an unconstrained path end
      set launch none
      set capture none
      set start {}
      if {![$path_end is_unconstrained]} {
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        set launch [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_full_name $launch]}]
        set capture [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_full_name $capture]}]
        set start [get_full_name [get_property $path_end startpoint]]
      }
      lappend found [list [get_full_name [$path_end pin]] [$path_end is_path_delay] $start "$launch>$capture"]
    }

    # a constraint change frees the path ends, so the false path returns only after they are read
    if {$command eq "set_false_path"} {
      uplevel #0 $line
    }
    foreach item $found {
      lassign $item pin path_delay start pair
      if {$command in {set_max_delay set_min_delay} && !$path_delay} {
        continue
      }
      set kind [endpoint_kind $pin]
      if {$kind eq "internal"} {
        dict set internal $pin 1
        continue
      }
      dict set covered $pin $kind
      if {$start ne ""} {
        regsub -all {\[[0-9]+\]} [regsub {\$_.*} $start {}] {[]} start
        dict set starts $start 1
      }
      dict set pairs $pair 1
    }
  }
  set kinds [dict create register 0 memory 0 output 0]
  dict for {pin kind} $covered {
    dict incr kinds $kind
    dict set covered_all $pin 1
  }
  lappend rows [list $line [dict size $covered] $kinds [dict size $internal] [dict keys $starts] [dict keys $pairs] [dict keys $covered]]
}

# all timed endpoints of the mode
set timed [dict create]
foreach pin [lsort -unique [lmap path_end [path_ends min_max {}] { get_full_name [$path_end pin] }]] {
  set kind [endpoint_kind $pin]
  if {$kind ne "internal"} {
    dict set timed $pin $kind
  }
}
foreach pin [dict keys $covered_all] {
  if {![dict exists $timed $pin]} {
    dict set timed $pin excepted
  }
}

puts $out "mode $mode, [file tail $sdc], clk period [format %.0f [get_property [get_clocks clk] period]] ps, slow corner, parasitics $spef"
puts $out ""
puts $out [format "%9s  %s" endpoints exception]
foreach row $rows {
  lassign $row line count kinds internal starts pairs pins
  puts $out [format "%9d  %s" $count $line]
  set detail "registers [dict get $kinds register], memory pins [dict get $kinds memory], outputs [dict get $kinds output]"
  if {$internal} {
    append detail ", plus $internal internal pin(s) behind a case-analysis constant, not counted"
  }
  puts $out [format "%9s  %s" "" $detail]
  puts $out [format "%9s  launch>capture clocks: %s" "" [join [lsort $pairs] ", "]]
  puts $out [format "%9s  worst-path startpoints: %s" "" [join [lsort $starts] " "]]
  if {$count <= 4} {
    foreach pin [lsort $pins] {
      puts $out [format "%9s  %s" "" $pin]
    }
  }
}
puts $out ""
puts $out "$mode: [dict size $covered_all] distinct excepted endpoints of [dict size $timed] timed endpoints"

# In func and capture no exception may touch a path launched and captured by the same clock, since capture times
# the functional paths again with scan_en free. Every exception's own paths must show another launch clock or
# none, and lifting all of them must leave each same-clock endpoint's worst slack as it was.
if {$mode in {func capture}} {
  set same {}
  foreach row $rows {
    foreach pair [lindex $row 5] {
      lassign [split $pair >] launch capture
      if {$launch eq $capture && $launch ne "none"} {
        lappend same "[lindex $row 0] ($pair)"
      }
    }
  }
  proc same_clock_slacks {clock} {
    set slacks [dict create]
    foreach side {max min} {
      foreach path_end [path_ends $side [list -from [get_clocks $clock] -to [get_clocks $clock]] -unconstrained] {
        set key "[get_full_name [$path_end pin]] $side [$path_end is_path_delay] [$path_end is_unconstrained]"
        dict set slacks $key [format %.4f [$path_end slack]]
      }
    }
    return $slacks
  }
  set before [dict create clk [same_clock_slacks clk] cfg_clk [same_clock_slacks cfg_clk]]
  foreach line $exceptions {
    lassign [parse_exception $line] command spec flags
    unset_path_exceptions {*}$flags {*}$spec
  }
  set endpoint_counts {}
  foreach clock {clk cfg_clk} {
    set after [same_clock_slacks $clock]
    if {$after ne [dict get $before $clock]} {
      lappend same "lifting the exceptions changes the $clock to $clock path ends"
    }
    dict for {key slack} $after {
      if {[lindex $key 2] || [lindex $key 3]} {
        lappend same "$clock to $clock path end [lindex $key 0] is not an ordinary check"
      }
    }
    lappend endpoint_counts [llength [lsort -unique [lmap key [dict keys $after] {lindex $key 0}]]]
  }
  if {[llength $same]} {
    puts $out "$mode: FAIL an exception covers a same-clock path: [join $same {; }]"
    close $out
    fail "an exception covers a same-clock path in mode $mode"
  }
  puts $out "$mode: no exception covers a path launched and captured by clk ([lindex $endpoint_counts 0] endpoints) or by cfg_clk ([lindex $endpoint_counts 1] endpoints)"
}
close $out
