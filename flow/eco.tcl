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
set found [violations]
set needed [expr {[tcl::mathop::+ {*}[dict values $found]] > 0}]

if {!$needed} {
  puts "eco: nothing to repair against setup margin $eco_setup_margin ps and hold margin $eco_hold_margin ps"
} else {
  puts "eco: repairing [dict filter $found value {[1-9]*}]"
  set cells_before [cell_state]
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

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
