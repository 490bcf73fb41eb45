set start_db $::env(BUILD_DIR)/5_3_fill.odb
source flow/setup.tcl
set ::clock_tree_built 1

# extracted timing in mode func
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/bpu_func.sdc

# leakage of each cell at TT, the corner of the power figure, from its Liberty state-independent value
set leakage {}
foreach lib $::env(FLAVOUR_LEAKAGE_LIBS) {
  set text [exec sh -c "zcat -f '$lib' | grep -E '^\\s*(cell \\(|leakage_power \\(|leakage_power_unit|when|value|related_pg_pin)'"]
  if {![regexp {leakage_power_unit : "1pW"} $text]} {
    error "$lib: leakage unit is not 1pW"
  }
  set group 0
  foreach line [split $text \n] {
    if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
      set group 0
    } elseif {[regexp {^\s*leakage_power \(} $line]} {
      set group 1
    } elseif {$group && [regexp {^\s*when} $line]} {
      set group 0
    } elseif {$group && [regexp {^\s*value : ([-0-9.eE]+)} $line -> value]} {
    } elseif {$group && [regexp {^\s*related_pg_pin : "?(\w+)} $line -> supply]} {
      if {$supply eq "VDD"} {
        dict set leakage $cell $value
      }
      set group 0
    }
  }
}

proc picowatts {master} {
  if {![dict exists $::leakage $master]} {
    error "no leakage for $master"
  }
  dict get $::leakage $master
}

# roles by query: the clock tree drives clock pins, registers are the timer's, the rest is logic
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc role {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[dict exists $::registers [get_full_name $cell]]} {
    return register
  }
  return logic
}

proc census {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# cells of one role on the worst path to each endpoint that misses; for registers, the launch and capture flops
# A faster cell also shortens the hold paths through it, so a cell with little hold slack at its outputs keeps its
# flavour. Hold buffers on the paths from the resolve pins are such cells. A flip-flop's flavour moves only its
# clock to output, a few ps at FF, so registers have a guard of their own.
proc hold_guarded {cell guard} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $guard} {
      return 1
    }
  }
  return 0
}

proc failing {wanted} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::flavour_setup_margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    lappend pins [$path_end pin]
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set guard [expr {$wanted eq "register" ? $::flavour_register_hold_guard : $::flavour_hold_guard}]
      if {[role $cell] eq $wanted && ![hold_guarded $cell $guard]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
}

# hold buffers on the worst path to each endpoint that misses
# An SLVT buffer keeps a larger share of its slow-corner delay at the fast corner than an RVT or LVT one, so a hold
# chain in SLVT costs less setup for the same hold. The chain loses some hold by the change, which the ECO stage
# gives back with whole buffers.
proc hold_buffers {} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::flavour_setup_margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]] && [regexp {^BUF} [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
}

proc change {cells from to step} {
  global changes added_pw
  set count 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> function]} {
      continue
    }
    set target [get_lib_cells -quiet */${function}_ASAP7_75t_$to]
    if {![llength $target]} {
      continue
    }
    set new [get_name [lindex $target 0]]
    replace_cell $cell [lindex $target 0]
    set added_pw [expr {$added_pw + [picowatts $new] - [picowatts $master]}]
    puts $changes [join [list [get_full_name $cell] $master $new $step] \t]
    incr count
  }
  return $count
}

proc state {label} {
  set counts [census]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "flavours %s: setup %.1f ps, tns %.1f ps, failing %d, hold %.1f ps, RVT %d, LVT %d, SLVT %d (%.2f%%), leakage added %.2f uW" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
    [expr {$::added_pw / 1e6}]]
}

# policy
# Only cells on paths that miss change flavour, each step for as many rounds as it still finds cells: hold
# buffers to SLVT, logic to LVT, logic to SLVT where LVT did not close the path, then the registers that launch or
# capture a path that still misses. The clock tree stays RVT.
set changes [open $build_dir/reports/5_4_flavours.tsv w]
set added_pw 0.0
state before
set before_pw $added_pw
set changed 0
for {set round 0} {$round < $flavour_rounds} {incr round} {
  set count 0
  foreach from {R L} {
    incr count [change [hold_buffers] $from SL "hold buffers to SLVT"]
  }
  if {!$count} {
    break
  }
  incr changed $count
}
puts [format "flavours step hold buffers to SLVT: %d cells in %d rounds, leakage %+.2f uW at TT (estimate)" \
  $changed $round [expr {($added_pw - $before_pw) / 1e6}]]
state "after hold buffers to SLVT"
foreach {step role from to} {
  "logic to LVT" logic R L
  "logic to SLVT" logic L SL
  "registers to LVT" register R L
  "registers to SLVT" register L SL
} {
  set before_pw $added_pw
  set changed 0
  for {set round 0} {$round < $flavour_rounds} {incr round} {
    set count [change [failing $role] $from $to $step]
    if {!$count} {
      break
    }
    incr changed $count
  }
  puts [format "flavours step %s: %d cells in %d rounds, leakage %+.2f uW at TT (estimate)" \
    $step $changed $round [expr {($added_pw - $before_pw) / 1e6}]]
  state "after $step"
}
close $changes
check_vt_share $slvt_share_limit

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_4_flavours_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build_dir/reports/5_4_flavours_hold.rpt
write_db $build_dir/5_4_flavours.odb
write_def $build_dir/5_4_flavours.def
