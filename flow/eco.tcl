set start_db $::env(BUILD_DIR)/5_4_flavours.odb
source flow/setup.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# extracted timing
# The shift paths are repaired too, so scan_en stays free as in routing.
proc extracted_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  read_constraints constraints/bpu_func.sdc
  unset_case_analysis [get_ports scan_en]
}

proc violations {} {
  sta::find_timing -full_update
  dict create \
    setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::eco_setup_margin}] \
    hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::eco_hold_margin}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc report_state {label} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

extracted_timing
report_state before
set cells_before [cell_state]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# tail trim on the extracted block
# The tree stage judges its sizes on estimated wires, which put whole trunk branches several ps off, so the
# registers at the slow corner's late end and early end are trimmed again here on the extracted wires, judged at
# the slow corner without derates as the clock insertion check takes it. Note that a resized cell keeps the
# extracted wires of its nets until the route below, and that cells driving a memory clock chain are left alone,
# since the chains were set to their offsets in the tree stage.
proc tree_cells {root} {
  set cells {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      if {[[$iterm getMTerm] getName] in {A CLK} && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend cells [list $inst $level]
        lappend nets [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return $cells
}

proc cell_output_net {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return [$output getNet]
}

# register clock pins below a net, and the count of memory clock pins among the sinks
proc sinks_below {net} {
  set registers {}
  set memories 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend ::trim_memory_pins [$inst getName]/$name
      incr memories
    } elseif {$name eq "A" && [$inst findITerm Y] ne "NULL" || $name eq "CLK" && [string match ICG* [$master getName]]} {
      lassign [sinks_below [cell_output_net $inst]] more count
      lappend registers {*}$more
      incr memories $count
    } elseif {$name eq "CLK"} {
      lappend registers [$inst getName]/CLK
    }
  }
  return [list $registers $memories]
}

# The pin properties give the slow corner's late arrival but the fast corner's early one, so the slow corner's
# early arrival is read from the pin's own paths.
proc slow_early {pin} {
  set paths [[lindex [sta::Pin_vertices $pin] 0] path_iterator rise min]
  set early {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "slow"} {
      lappend early [sta::time_sta_ui [$path arrival]]
    }
  }
  if {![llength $early]} {
    error "no early arrival at the slow corner at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$early]
}

proc trim_error {pins} {
  set error 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [slow_early $pin]
    set error [expr {$error + max($late - $::trim_late_high, 0) + max($::trim_early_low - $early, 0)}]
  }
  return $error
}

proc trim_skew {pins} {
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set early [lmap pin $pins { slow_early $pin }]
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late]]
}

proc memory_arrivals {pins} {
  lmap pin $pins { list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] }
}

proc memory_shift {pins before} {
  set shift 0.0
  foreach pin $pins arrivals $before {
    lassign $arrivals late early
    set shift [expr {max($shift, abs([get_property $pin arrival_max_rise] - $late), abs([get_property $pin arrival_min_rise] - $early))}]
  }
  return $shift
}

# The derates come back with the constraints below.
unset_timing_derate
set clock_root [[$block findBTerm clk] getNet]
set register_names [lindex [sinks_below $clock_root] 0]
set register_pins [get_pins $register_names]
lassign [trim_skew $register_pins] early_first late_last late_first
set trim_late_high [expr {$late_last - $eco_trim_late}]
set trim_early_low [expr {$early_first + $eco_trim_early}]
puts [format "eco trim: registers early %.1f ps, late %.1f to %.1f ps at SS, skew %.1f ps, window %.1f to %.1f ps" \
  $early_first $late_first $late_last [expr {$late_last - $early_first}] $trim_early_low $trim_late_high]

set candidates {}
foreach entry [tree_cells $clock_root] {
  lassign $entry inst level
  set master [[$inst getMaster] getName]
  set sizes [expr {[string match ICG* $master] ? $cts_gate_sizes : $cts_balance_buffers}]
  set position [lsearch -exact $sizes $master]
  if {$level < $eco_trim_first_level || $position < 0 || [$inst isDoNotTouch]} {
    continue
  }
  lassign [sinks_below [cell_output_net $inst]] below memories
  if {$memories || ![llength $below]} {
    continue
  }
  set ::trim_memory_pins {}
  set shared [lindex [sinks_below [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]] 0]
  lappend candidates [list $inst $level [lrange $sizes [expr {max($position - $eco_trim_steps, 0)}] [expr {$position + $eco_trim_steps}]] \
    [get_pins $below] [get_pins $shared] [get_pins -quiet $::trim_memory_pins]]
}

set resized 0
for {set round 1} {$round <= $eco_trim_rounds} {incr round} {
  set changed 0
  set group {}
  foreach entry $candidates {
    set error [trim_error [lindex $entry 3]]
    if {$error > 0} {
      lappend group [list {*}$entry $error]
    }
  }
  foreach entry [lsort -real -decreasing -index end $group] {
    lassign $entry inst level sizes below shared memory_pins
    set original [[$inst getMaster] getName]
    set best $original
    set best_error [trim_error $shared]
    set memory_before [memory_arrivals $memory_pins]
    foreach master $sizes {
      if {$master eq $original} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      set error [trim_error $shared]
      if {$error < $best_error - $eco_trim_gain && [memory_shift $memory_pins $memory_before] <= $eco_trim_memory_shift} {
        set best $master
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      puts [format "eco trim: round %d, %s level %d %s to %s" $round [$inst getName] $level $original $best]
      incr changed
    }
  }
  incr resized $changed
  if {!$changed} {
    break
  }
}
lassign [trim_skew $register_pins] early_first late_last late_first
puts [format "eco trim: %d tree cells resized, registers early %.1f ps, late %.1f to %.1f ps at SS, skew %.1f ps" \
  $resized $early_first $late_first $late_last [expr {$late_last - $early_first}]]

read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
report_state trimmed
set found [violations]
set needed [expr {$resized > 0 || [tcl::mathop::+ {*}[dict values $found]] > 0}]

if {!$needed} {
  puts "eco: nothing to repair against setup margin $eco_setup_margin ps and hold margin $eco_hold_margin ps"
} else {
  puts "eco: repairing [dict filter $found value {[1-9]*}]"

  # repair on the routed block
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  # changes
  set cells_after [cell_state]
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      puts "eco change: added $name [lindex $state 0] at [lrange $state 1 2]"
      lappend moved $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      puts "eco change: resized $name [lindex [dict get $cells_before $name] 0] to [lindex $state 0]"
      lappend moved $name
    } elseif {[dict get $cells_before $name] ne $state} {
      puts "eco change: moved $name from [lrange [dict get $cells_before $name] 1 2] to [lrange $state 1 2]"
      lappend moved $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      puts "eco change: removed $name [lindex $state 0]"
    }
  }

  # Every net whose pins changed, or that reaches a changed cell, loses its wires and is routed again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $moved} {
        set touched 1
        break
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets rerouted"
  global_route -end_incremental

  # incremental detailed route and fill
  detailed_route -output_drc $build_dir/reports/5_4_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations
  filler_placement $fill_cells
  global_connect
  check_placement

  extracted_timing
  report_state after
  set left [violations]
  if {[tcl::mathop::+ {*}[dict values $left]] > 0} {
    puts "eco: left unrepaired [dict filter $left value {[1-9]*}]"
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/5_5_eco.odb
write_def $build_dir/5_5_eco.def
