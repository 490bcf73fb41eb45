proc fail {message} {
  puts "CLOCK INSERTION FAIL $message"
  exit 1
}

# Every error below, the timer's own included, ends in a failure line.
if {[catch {

# inputs
foreach name {CLOCK_CORNER CLOCK_LEFS CLOCK_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_LIMITS CLK_PERIOD_PS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set period $::env(CLK_PERIOD_PS)
if {![string is double -strict $period] || $period <= 0} {
  fail "CLK_PERIOD_PS is not a period: $period"
}
foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) \
    $::env(CLOCK_LIMITS)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
source $::env(CLOCK_LIMITS)
if {![info exists clock_insertion_limits] || ![dict exists $clock_insertion_limits $corner]} {
  fail "no clock insertion limits for corner $corner in $::env(CLOCK_LIMITS)"
}
set limits [dict get $clock_insertion_limits $corner]

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(CLOCK_SPEF)

# The clocks start with an ideal edge at their ports and no derates, so that the figures are the tree's own.
# clk takes the grade's period and cfg_clk its 100 MHz, although neither moves an insertion figure.
set periods [dict create clk $period cfg_clk 10000]
foreach clock [dict keys $limits] {
  if {![dict exists $periods $clock]} {
    fail "no period for clock $clock"
  }
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]

# functional mode, so that the clock gates pass the clock
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A clock net without parasitics would read as a short wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.} $annotation -> count listed]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
set listed [split [string trim $listed] \n]
if {[llength $listed] != $count} {
  fail "unparsed annotation report: $count unannotated drivers, [llength $listed] listed"
}
set bare {}
foreach name $listed {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unparsed annotation report: no pin $name"
  }
  if {[sta::is_clock $pin]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock net drivers without parasitics, such as [lrange $bare 0 4]"
}

# insertion at each register and memory clock pin
set misses {}
set arrivals {}
set rows {}
set pins {}
foreach clock [dict keys $limits] {
  set limit [dict get $limits $clock]
  set sinks {}
  set memory_cells {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      dict set memory_cells [get_full_name $cell] $cell
    } else {
      lappend sinks register $pin
    }
  }

  # a memory may have more clock pins than its timing checks name, the register file its read and write clocks
  foreach cell [dict values $memory_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend sinks memory $pin
      }
    }
  }

  set insertion [dict create register {} memory {}]
  foreach {kind pin} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    dict lappend insertion $kind [list $early $late [get_full_name $pin]]
  }

  set registers [dict get $insertion register]
  set memories [dict get $insertion memory]
  dict set arrivals $clock $insertion
  if {![llength $registers]} {
    fail "no register clock pins on $clock"
  }
  if {[llength $memories] != [dict get $limit memory_pins]} {
    lappend misses "$clock has [llength $memories] memory clock pins, not [dict get $limit memory_pins]"
  }

  set figures {}
  foreach kind {register memory} sinks [list $registers $memories] {
    if {![llength $sinks]} {
      dict set figures $kind {}
      continue
    }
    set first [lindex [lsort -real -index 0 $sinks] 0]
    set last [lindex [lsort -real -index 1 $sinks] end]
    dict set figures $kind [list [lindex $first 0] [lindex $last 1] [lindex $first 2] [lindex $last 2]]
  }
  lassign [dict get $figures register] register_min register_max
  set register_skew [expr {$register_max - $register_min}]
  set total_min $register_min
  set total_max $register_max
  if {[llength $memories]} {
    lassign [dict get $figures memory] memory_min memory_max
    set total_min [expr {min($total_min, $memory_min)}]
    set total_max [expr {max($total_max, $memory_max)}]
  }
  set total_skew [expr {$total_max - $total_min}]

  lassign [dict get $limit window] low high
  foreach kind {register memory} {
    if {![llength [dict get $figures $kind]]} {
      continue
    }
    lassign [dict get $figures $kind] kind_min kind_max min_pin max_pin
    if {$kind_min < $low} {
      lappend misses [format "%s %s insertion %.1f ps at %s is under %s ps" $clock $kind $kind_min $min_pin $low]
    }
    if {$kind_max > $high} {
      lappend misses [format "%s %s insertion %.1f ps at %s is over %s ps" $clock $kind $kind_max $max_pin $high]
    }
  }
  if {$register_skew > [dict get $limit register_skew]} {
    lappend misses [format "%s register skew %.1f ps is over %s ps" $clock $register_skew [dict get $limit register_skew]]
  }
  if {$total_skew > [dict get $limit total_skew]} {
    lappend misses [format "%s skew with memories %.1f ps is over %s ps" $clock $total_skew [dict get $limit total_skew]]
  }

  set memory_columns [expr {[llength $memories] ? [format "%4d %7.1f %7.1f" [llength $memories] $memory_min $memory_max] : [format "%4d %7s %7s" 0 - -]}]
  foreach kind {register memory} {
    if {[llength [dict get $figures $kind]]} {
      lappend pins [format "%-8s %-8s earliest %s, latest %s" $clock $kind {*}[lrange [dict get $figures $kind] 2 3]]
    }
  }
  lappend rows [format "%-8s %6d %7.1f %7.1f  %s  %7.1f %7.1f   %4s-%-4s %4s %4s" $clock [llength $registers] \
    $register_min $register_max $memory_columns $register_skew $total_skew $low $high \
    [dict get $limit register_skew] [dict get $limit total_skew]]
}

# port reference register of each clock with memories
# The constraints are read only now, because their derates and input driver would move the figures above.
# With the LEFs read, they leave the memories out of the mean clock arrival, as in sign-off, and pick the same
# register for the port budgets.
set offsets {}
if {$corner in {SS FF}} {
  if {![info exists clock_memory_offsets_release] || ![regexp {^[0-9]+(\.[0-9]+)+$} $clock_memory_offsets_release]} {
    fail "no release named for the memory clock offsets in $::env(CLOCK_LIMITS)"
  }
  set release $clock_memory_offsets_release
  if {![info exists clock_memory_offsets] || ![dict exists $clock_memory_offsets $corner]} {
    fail "no release $release memory clock offsets for corner $corner in $::env(CLOCK_LIMITS)"
  }
  set previous_offsets [dict get $clock_memory_offsets $corner]
  set clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)

  set channel [file tempfile written_sdc]
  close $channel
  write_sdc -no_timestamp $written_sdc
  set channel [open $written_sdc]
  set references {}
  foreach line [split [read $channel] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $channel
  file delete $written_sdc

  set listed {}
  dict for {clock insertion} $arrivals {
    set memories [lsort -index 2 [dict get $insertion memory]]
    if {![llength $memories]} {
      continue
    }
    if {![dict exists $references $clock]} {
      fail "the constraints give $clock no port reference register"
    }
    set reference_pins [dict keys [dict get $references $clock]]
    if {[llength $reference_pins] != 1} {
      fail "the constraints give $clock [llength $reference_pins] port reference registers: $reference_pins"
    }
    set reference [lsearch -inline -exact -index 2 [dict get $insertion register] [lindex $reference_pins 0]]
    if {![llength $reference]} {
      fail "the port reference register [lindex $reference_pins 0] is no register clock pin of $clock"
    }
    lassign $reference reference_early reference_late reference_pin

    # A port path launches at the reference register's late arrival for setup and its early one for hold.
    set offset_rows {}
    foreach memory $memories {
      lassign $memory early late pin
      set offset [expr {round(10 * ($corner eq "SS" ? $early - $reference_late : $late - $reference_early)) / 10.0}]
      if {[dict exists $previous_offsets $pin]} {
        set before [dict get $previous_offsets $pin]
        if {![string is double -strict $before]} {
          fail "unparsed release $release offset '$before' of $pin at $corner"
        }
        lappend offset_rows [format "  %-36s %+7.1f %+7.1f %+7.1f" $pin $offset $before [expr {$offset - $before}]]
      } else {
        lappend offset_rows [format "  %-36s %+7.1f %7s" $pin $offset none]
        lappend misses "$clock memory clock pin $pin has no release $release offset at $corner"
      }
      dict set listed $pin 1
    }
    lappend offsets [format "%s memory clock offsets from the port reference register %s (early %.1f, late %.1f)" \
      $clock $reference_pin $reference_early $reference_late]
    if {$corner eq "SS"} {
      lappend offsets "  the memory pin's early arrival less the register's late one, as a port's setup path sees them (ps)"
    } else {
      lappend offsets "  the memory pin's late arrival less the register's early one, as a port's hold path sees them (ps)"
    }
    lappend offsets [format "  %-36s %7s %7s %7s" "memory clock pin" offset $release change]
    lappend offsets {*}$offset_rows
  }
  foreach pin [dict keys $previous_offsets] {
    if {![dict exists $listed $pin]} {
      lappend misses "the release $release offset of $pin at $corner names no memory clock pin"
    }
  }
} else {
  lappend offsets "memory clock offsets from the port reference register are taken at SS and FF"
}

# table
puts "clock insertion at $corner, clk period $period ps, from an ideal edge at the clock port, no derates (ps)"
puts [format "%-8s %6s %7s %7s  %4s %7s %7s  %7s %7s   %9s %4s %4s" clock flops min max mems min max skew "skew all" window skew all]
foreach row $rows {
  puts $row
}
foreach line $pins {
  puts $line
}
foreach line $offsets {
  puts $line
}
foreach miss $misses {
  puts "MISS $miss"
}

} message]} {
  fail "error: $message"
}

if {[llength $misses]} {
  fail [join $misses "; "]
}
puts "CLOCK INSERTION PASS"
