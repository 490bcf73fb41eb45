proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Every error below, the timer's own included, ends in a failure line.
if {[catch {

# inputs
foreach name {GAP_CORNER GAP_LEFS GAP_LIBS GAP_NETLIST GAP_SPEF GAP_SDC GAP_OUT CLK_PERIOD_PS DESIGN_TOP} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(GAP_CORNER)
set period $::env(CLK_PERIOD_PS)
if {![string is double -strict $period] || $period <= 0} {
  fail "CLK_PERIOD_PS is not a period: $period"
}
foreach file [concat $::env(GAP_LEFS) $::env(GAP_LIBS) $::env(GAP_NETLIST) $::env(GAP_SPEF) $::env(GAP_SDC)] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

foreach lef $::env(GAP_LEFS) {
  read_lef $lef
}
foreach lib $::env(GAP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GAP_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(GAP_SPEF)

# ideal edges at the ports and no derates, as the clock insertion check takes them
set periods [dict create clk $period cfg_clk 10000]
dict for {clock clock_period} $periods {
  create_clock -name $clock -period $clock_period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clock nets without parasitics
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
  fail "clock net drivers without parasitics ([llength $bare]): [lrange $bare 0 4]"
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $what"
  }
  return $value
}

proc early {pin} {
  number [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"
}

proc late {pin} {
  number [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"
}

# pins from the clock port to a sink, one driver and one clock input a stage
# Only stages that pass a rising edge on as a rising edge are followed, so that the rise arrivals of
# neighbouring pins give each stage's delay. The port's own pin is never asked for its arrival, since the
# timer crashes on it, and its ideal edge is at 0.
array set path_to_driver {}
proc clock_path {sink port} {
  global path_to_driver arrival
  set net [$sink net]
  if {$net eq "NULL"} {
    fail "unparsed clock path: [get_full_name $sink] has no net"
  }
  set drivers [lmap other [get_pins -of_objects $net] { if {![$other is_driver]} continue; set other }]
  if {![llength $drivers]} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1 || [get_full_name $ports] ne $port} {
      fail "unparsed clock path: net [get_full_name $net] at [get_full_name $sink] is driven neither by a cell nor by port $port"
    }
    set origin [sta::get_port_pin_error pin $ports]
    set arrival($origin) {0.0 0.0}
    return [list $origin $sink]
  }
  if {[llength $drivers] != 1} {
    fail "unparsed clock path: net [get_full_name $net] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[info exists path_to_driver($driver)]} {
    return [concat $path_to_driver($driver) [list $sink]]
  }

  set instance [$driver instance]
  set inputs {}
  foreach input [get_pins -of_objects $instance] {
    if {[$input is_load] && [sta::is_clock $input]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    fail "unparsed clock path: [get_full_name $instance] has [llength $inputs] clock inputs"
  }
  set input [lindex $inputs 0]
  set edges {}
  foreach arcs [[$instance liberty_cell] timing_arc_sets] {
    if {[$arcs role] ne "combinational" || [$arcs from] ne [$input liberty_port] || [$arcs to] ne [$driver liberty_port]} {
      continue
    }
    foreach arc [$arcs timing_arcs] {
      lappend edges "[$arc from_edge_name] [$arc to_edge_name]"
    }
  }
  if {"rise rise" ni $edges || "fall rise" in $edges} {
    fail "unparsed clock path: [get_full_name $instance] ([[$instance liberty_cell] name]) does not pass the rising edge on unchanged"
  }
  set path_to_driver($driver) [concat [clock_path $input $port] [list $driver]]
  return [concat $path_to_driver($driver) [list $sink]]
}

# register clock pins of a clock, without the memories, as the clock insertion check takes them
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no register clock pins on $clock"
  }
  return $pins
}

# worst pair of registers of a clock less the gap at their common pin, with the arrivals scaled by the derates given
# The tree is walked from its sinks up, and each branch point pairs the latest register of one branch with the
# earliest of another, since the timer removes the gap at the last pin that two clock paths share.
proc pair_figures {clock early_derate late_derate} {
  global arrival children order
  foreach pin [lreverse $order($clock)] {
    lassign $arrival($pin) early late
    set early [expr {$early * $early_derate}]
    set late [expr {$late * $late_derate}]
    if {![info exists children($pin)]} {
      set best($pin) [list $late $pin $early $pin]
      continue
    }
    set lates {}
    set earlies {}
    foreach child $children($pin) {
      lassign $best($child) child_late late_pin child_early early_pin
      lappend lates [list $child_late $late_pin $child]
      lappend earlies [list $child_early $early_pin $child]
    }
    set lates [lsort -real -decreasing -index 0 $lates]
    set earlies [lsort -real -increasing -index 0 $earlies]
    set best($pin) [list {*}[lrange [lindex $lates 0] 0 1] {*}[lrange [lindex $earlies 0] 0 1]]
    if {[llength $children($pin)] < 2} {
      continue
    }
    set pessimism [expr {$late - $early}]
    foreach one [lrange $lates 0 1] {
      foreach other [lrange $earlies 0 1] {
        if {[lindex $one 2] eq [lindex $other 2]} {
          continue
        }
        set skew [expr {[lindex $one 0] - [lindex $other 0] - $pessimism}]
        if {![info exists worst] || $skew > [lindex $worst 0]} {
          set worst [list $skew [lindex $one 1] [lindex $other 1] $pin $pessimism]
        }
      }
    }
  }
  return $worst
}

# last pin common to two clock paths
proc common_pin {one other} {
  global clock_path_of
  set common {}
  foreach a $clock_path_of($one) b $clock_path_of($other) {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  return $common
}

set report {}
proc line {text} {
  global report
  lappend report [string trimright $text]
}

proc share {part whole} {
  if {$whole <= 0} {
    return -
  }
  return [format "%.0f%%" [expr {100.0 * $part / $whole}]]
}

line "clock gap at $corner, clk period $period ps, from an ideal edge at the clock port, no derates (ps)"
line "netlist $::env(GAP_NETLIST)"
line "parasitics $::env(GAP_SPEF)"

array set arrival {}
array set seen {}
array set children {}
array set clock_path_of {}
set scene [sta::cmd_scene]
set clock_figures {}
foreach clock [dict keys $periods] {
  set pins [register_pins $clock]

  # clock path of every register, as one tree from the port
  set order($clock) {}
  foreach pin $pins {
    set path [clock_path $pin $clock]
    set clock_path_of($pin) $path
    set previous {}
    foreach node $path {
      if {![info exists seen($node)]} {
        set seen($node) 1
        if {![info exists arrival($node)]} {
          set arrival($node) [list [early $node] [late $node]]
        }
        lappend order($clock) $node
        if {$previous ne ""} {
          lappend children($previous) $node
        }
      }
      set previous $node
    }
  }

  # the check's figures and the spreads of one analysis
  set rows [lmap pin $pins { list {*}$arrival($pin) $pin }]
  set by_early [lsort -real -index 0 $rows]
  set by_late [lsort -real -index 1 $rows]
  lassign [lindex $by_early 0] first_early first_early_late first
  lassign [lindex $by_late end] last_late_early last_late last
  set gaps [lsort -real [lmap row $rows { expr {[lindex $row 1] - [lindex $row 0]} }]]

  # path common to every register
  set trunk [lindex $order($clock) 0]
  while {[info exists children($trunk)] && [llength $children($trunk)] == 1} {
    set trunk [lindex $children($trunk) 0]
  }
  lassign $arrival($trunk) trunk_early trunk_late

  # pin capacitance of the tree's nets in both analyses
  set pin_min 0.0
  set pin_max 0.0
  set wire 0.0
  set nets 0
  foreach node [lrange $order($clock) 1 end] {
    if {![$node is_driver]} {
      continue
    }
    set net [$node net]
    set pin_min [expr {$pin_min + [$net pin_capacitance $scene min]}]
    set pin_max [expr {$pin_max + [$net pin_capacitance $scene max]}]
    set wire [expr {$wire + [$net wire_capacitance $scene max]}]
    incr nets
  }

  dict set clock_figures $clock [dict create pins $pins first $first last $last gaps $gaps trunk $trunk \
    trunk_gap [expr {$trunk_late - $trunk_early}] nets $nets pin_min $pin_min pin_max $pin_max wire $wire]
}

# stages of the clock path to a register: delay of each cell and net in both analyses, the slew at its end and
# the pin and wire capacitance on the net that a cell drives
proc stages {pin} {
  global clock_path_of arrival scene
  set path $clock_path_of($pin)
  set rows {}
  set previous [lindex $path 0]
  foreach node [lrange $path 1 end] {
    lassign $arrival($previous) from_early from_late
    lassign $arrival($node) to_early to_late
    set slew_early [number [get_property $node slew_min_rise] "early slew at [get_full_name $node]"]
    set slew_late [number [get_property $node slew_max_rise] "late slew at [get_full_name $node]"]
    if {[$node is_driver]} {
      set instance [$node instance]
      set net [$node net]
      set name "[get_full_name $instance] [$previous port_name] to [$node port_name]"
      set cell [[$instance liberty_cell] name]
      set load [format "%.2f-%.2f" [expr {[$net pin_capacitance $scene min] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}]]
      set wire [format "%.2f" [expr {[$net wire_capacitance $scene max] * 1e15}]]
      set kind cell_delay
    } else {
      set name "net [get_full_name [$node net]]"
      set cell ""
      set load ""
      set wire ""
      set kind net_delay
    }
    lappend rows [list $name $cell $kind [expr {$to_early - $from_early}] [expr {$to_late - $from_late}] \
      [expr {$to_late - $to_early}] $slew_early $slew_late $load $wire]
    set previous $node
  }
  return $rows
}

dict for {clock figures} $clock_figures {
  foreach end {first last} {
    set pin [dict get $figures $end]
    dict set clock_figures $clock ${end}_stages [stages $pin]
  }
}

# sign-off's derates, read back from the constraints
# The constraints come in only now, because their input driver and derates would move every figure above.
set clock_tree_built 1
read_sdc $::env(GAP_SDC)
set channel [file tempfile written_sdc]
close $channel
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set derates {}
foreach sdc_line [split [read $channel] \n] {
  if {![string match "set_timing_derate *" $sdc_line] || [string match {*\[*} $sdc_line]} {
    continue
  }
  set words [lrange $sdc_line 1 end]
  set value [lindex $words end]
  set side [expr {"-early" in $words ? "early" : ("-late" in $words ? "late" : "")}]
  set kinds [lmap kind {cell_delay net_delay} { if {"-$kind" ni $words} continue; set kind }]
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  if {$side eq "" || ![string is double -strict $value]} {
    fail "unparsed derate in the constraints: $sdc_line"
  }
  foreach kind $kinds {
    dict set derates $kind $side $value
  }
}
close $channel
file delete $written_sdc
foreach kind {cell_delay net_delay} {
  foreach side {early late} {
    if {![dict exists $derates $kind $side]} {
      fail "the constraints $::env(GAP_SDC) give no design derate for $side $kind"
    }
  }
}
set early_derate [dict get $derates cell_delay early]
set late_derate [dict get $derates cell_delay late]
if {$early_derate != [dict get $derates net_delay early] || $late_derate != [dict get $derates net_delay late]} {
  fail "the constraints derate cells and nets apart, which the derated figures do not follow"
}

# figures of each clock, without derates and with those of the constraints
proc figure {label plain derated} {
  line [format "  %-76s %7.1f %9.1f" $label $plain $derated]
}

dict for {clock figures} $clock_figures {
  set pins [dict get $figures pins]
  set first [dict get $figures first]
  set last [dict get $figures last]
  lassign $arrival($first) first_early first_late
  lassign $arrival($last) last_early last_late
  set lates [lsort -real [lmap pin $pins { lindex $arrival($pin) 1 }]]
  set earlies [lsort -real [lmap pin $pins { lindex $arrival($pin) 0 }]]
  set common [common_pin $first $last]
  lassign $arrival($common) common_early common_late
  set gaps [dict get $figures gaps]
  set trunk_gap [dict get $figures trunk_gap]
  set values {}

  line ""
  line [format "%s: %d register clock pins, gap between the early and the late arrival at one pin %.1f to %.1f ps, median %.1f ps" \
    $clock [llength $pins] [lindex $gaps 0] [lindex $gaps end] [lindex $gaps [expr {[llength $gaps] / 2}]]]
  line [format "  earliest early arrival %.1f at %s (late %.1f)" $first_early [get_full_name $first] $first_late]
  line [format "  latest late arrival %.1f at %s (early %.1f)" $last_late [get_full_name $last] $last_early]
  line [format "  %-76s %7s %9s" "" "derates" "derates"]
  line [format "  %-76s %7s %9s" "" "none" [format "%.2f/%.2f" $early_derate $late_derate]]
  foreach derated {0 1} {
    set early_factor [expr {$derated ? $early_derate : 1.0}]
    set late_factor [expr {$derated ? $late_derate : 1.0}]
    dict set values $derated check [expr {$last_late * $late_factor - $first_early * $early_factor}]
    dict set values $derated late [expr {([lindex $lates end] - [lindex $lates 0]) * $late_factor}]
    dict set values $derated early [expr {([lindex $earlies end] - [lindex $earlies 0]) * $early_factor}]
    dict set values $derated pair [expr {[dict get $values $derated check] - ($common_late * $late_factor - $common_early * $early_factor)}]
    dict set values $derated worst [pair_figures $clock $early_factor $late_factor]
  }
  foreach {key label} {
    check "register skew as the check takes it: latest late less earliest early"
    late "spread of the late arrivals: latest late less earliest late"
    early "spread of the early arrivals: latest early less earliest early"
    pair "the check's pair less the gap at its common pin"
  } {
    figure $label [dict get $values 0 $key] [dict get $values 1 $key]
  }
  line [format "    common pin %s, gap %.1f" [get_full_name $common] [expr {$common_late - $common_early}]]
  figure "worst pair of registers less the gap at its common pin" [lindex [dict get $values 0 worst] 0] [lindex [dict get $values 1 worst] 0]
  foreach derated {0 1} {
    lassign [dict get $values $derated worst] skew late_pin early_pin common_pin pessimism
    line [format "    %s: late %s, early %s, common pin %s, gap %.1f" [expr {$derated ? "derated" : "no derates"}] \
      [get_full_name $late_pin] [get_full_name $early_pin] [get_full_name $common_pin] $pessimism]
  }
  set first_gap [expr {$first_late - $first_early}]
  set last_gap [expr {$last_late - $last_early}]
  line [format "  path common to every register, to %s: gap %.1f, %s of the gap at the earliest pin and %s at the latest" \
    [get_full_name [dict get $figures trunk]] $trunk_gap [share $trunk_gap $first_gap] [share $trunk_gap $last_gap]]
  line [format "  branches below it: %.1f at the earliest pin (%s), %.1f at the latest (%s)" [expr {$first_gap - $trunk_gap}] \
    [share [expr {$first_gap - $trunk_gap}] $first_gap] [expr {$last_gap - $trunk_gap}] [share [expr {$last_gap - $trunk_gap}] $last_gap]]
  line [format "  %d nets of the tree: pin capacitance %.1f fF early and %.1f fF late, the low and high ends of the libraries'" \
    [dict get $figures nets] [expr {[dict get $figures pin_min] * 1e15}] [expr {[dict get $figures pin_max] * 1e15}]]
  line [format "  capacitance ranges, and wire capacitance %.1f fF in both" [expr {[dict get $figures wire] * 1e15}]]
}

# stage tables
dict for {clock figures} $clock_figures {
  foreach end {first last} {
    line ""
    line "$clock clock path to [get_full_name [dict get $figures $end]]: delay of each stage, early and late, and the"
    line [format "  same with the derates %.2f and %.2f, the gap at its end, its slew, and the capacitance of a driven net" \
      $early_derate $late_derate]
    line [format "  %-58s %-20s %7s %7s %6s %7s %7s %6s %6s %6s %11s %6s" stage cell early late step early late gap early late pins wire]
    line [format "  %-58s %-20s %7s %7s %6s %7s %7s %6s %6s %6s %11s %6s" "" "" "" "" "" derated derated "" slew slew fF fF]
    set steps [dict create cell_delay 0.0 net_delay 0.0]
    foreach row [dict get $figures ${end}_stages] {
      lassign $row name cell kind early late gap slew_early slew_late load wire
      set early_factor [dict get $derates $kind early]
      set late_factor [dict get $derates $kind late]
      line [format "  %-58s %-20s %7.2f %7.2f %6.2f %7.2f %7.2f %6.2f %6.2f %6.2f %11s %6s" $name $cell $early $late \
        [expr {$late - $early}] [expr {$early * $early_factor}] [expr {$late * $late_factor}] $gap $slew_early $slew_late $load $wire]
      dict set steps $kind [expr {[dict get $steps $kind] + $late - $early}]
    }
    set trunk_gap [dict get $figures trunk_gap]
    line [format "  gap %.2f: %.2f in the cells and %.2f in the nets, %.2f on the path common to every register and %.2f below it" \
      $gap [dict get $steps cell_delay] [dict get $steps net_delay] $trunk_gap [expr {$gap - $trunk_gap}]]
  }
}

# The timer's own pessimism removal on the worst path into the latest register of clk must equal late less
# early at the common pin that the tree gives, so that the pair figures above are those the timer would take.
# The path report frees the paths that were found before it, so the launch register is read first.
set flops {}
array set clock_pin_of {}
foreach pin [dict get $clock_figures clk pins] {
  set instance [get_cells -of_objects $pin]
  lappend flops $instance
  set clock_pin_of([get_full_name $instance]) $pin
}
set last_instance [get_cells -of_objects [dict get $clock_figures clk last]]
set ends [find_timing_paths -path_delay max -from $flops -to $last_instance -group_path_count 1]
if {[llength $ends] != 1} {
  fail "no register path of clk into [get_full_name $last_instance]"
}
set launch_name [get_full_name [get_cells -of_objects [get_property [lindex $ends 0] startpoint]]]
sta::redirect_string_begin
report_checks -path_delay max -from $flops -to $last_instance -format full_clock_expanded -digits 4
set text [sta::redirect_string_end]
if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> timer_pessimism]} {
  fail "unparsed path report: no clock reconvergence pessimism in [string range $text 0 400]"
}
if {![info exists clock_pin_of($launch_name)]} {
  fail "unparsed path report: the worst path into [get_full_name $last_instance] starts at $launch_name, no register of clk"
}
set launch $clock_pin_of($launch_name)
set common [common_pin $launch [dict get $clock_figures clk last]]
if {$common eq [lindex $clock_path_of($launch) 0]} {
  set tree_pessimism 0.0
} else {
  set tree_pessimism [expr {[late $common] - [early $common]}]
}
line ""
line [format "with the constraints read, the timer removes %.2f ps of clock pessimism on the worst path from" $timer_pessimism]
line [format "%s into %s," [get_full_name $launch] [get_full_name $last_instance]]
line [format "and late less early at their common pin %s is %.2f ps" [get_full_name $common] $tree_pessimism]
if {abs($timer_pessimism - $tree_pessimism) > 0.01} {
  fail [format "the timer removes %.2f ps on its path, late less early at the common pin %s is %.2f ps" \
    $timer_pessimism [get_full_name $common] $tree_pessimism]
}

set channel [open $::env(GAP_OUT) w]
puts $channel [join $report \n]
close $channel

} message]} {
  fail "error: $message"
}
puts "CLOCK GAP REPORT written to $::env(GAP_OUT)"
