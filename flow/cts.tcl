set start_db $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
set ::clock_tree_built 0
read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer

# The tree builder would give the memories a tree of their own, clocked well ahead of the flops.
# Their clock pins come off before the tree and join it at the level of the register leaves afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out [$inst findITerm Y]
      if {[[$iterm getMTerm] getName] eq "A" && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![is_gate $iterm]}]
}

proc is_buffer_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] findITerm Y] ne "NULL"}]
}

proc buffer_output {inst} {
  return [[$inst findITerm Y] getNet]
}

proc registers_below {net} {
  set registers {}
  foreach iterm [clock_sinks $net] {
    if {[is_register $iterm]} {
      lappend registers $iterm
    } elseif {[is_gate $iterm]} {
      lappend registers {*}[registers_below [[[$iterm getInst] findITerm GCLK] getNet]]
    } elseif {[is_buffer_input $iterm]} {
      lappend registers {*}[registers_below [buffer_output [$iterm getInst]]]
    }
  }
  return $registers
}

proc leaf_registers {inst} {
  set sinks [clock_sinks [buffer_output $inst]]
  foreach iterm $sinks {
    if {![is_register $iterm]} {
      return {}
    }
  }
  return $sinks
}

# With both corners loaded, arrival_max_rise is the slow corner's late arrival and arrival_min_rise the fast
# corner's early one.
proc late_arrivals {iterms} {
  return [lmap iterm $iterms {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
  }]
}

proc early_arrivals {iterms} {
  return [lmap iterm $iterms {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise
  }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc insert_buffer {input master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  set parent [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $input connect $net
  lassign [[$input getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_buffer {buffer} {
  set parent [[$buffer findITerm A] getNet]
  set net [buffer_output $buffer]
  set inputs [clock_sinks $net]
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  foreach input $inputs {
    $input disconnect
    $input connect $parent
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

estimate_parasitics -placement
set_propagated_clock [get_clocks clk]
set clock_root [[$block findBTerm clk] getNet]
set registers [registers_below $clock_root]
set arrivals [lsort -real [late_arrivals $registers]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set arrivals [lsort -real [early_arrivals $registers]]
set early_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# plain leaves beside gates and late gated branches
set plain_leaves {}
set gated_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set gates {}
  set leaves {}
  foreach iterm [clock_sinks $net] {
    if {[is_gate $iterm]} {
      lappend gates $iterm
    } elseif {[is_buffer_input $iterm] && [llength [leaf_registers [$iterm getInst]]]} {
      lappend leaves [$iterm getInst]
    }
  }
  if {![llength $gates]} {
    continue
  }
  set gated {}
  foreach gate $gates {
    set nets [list [[[$gate getInst] findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set below [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [clock_sinks $below] {
        if {[is_register $iterm]} {
          lappend gated $iterm
        } elseif {[is_buffer_input $iterm]} {
          lappend gated_buffers [$iterm getInst]
          lappend nets [buffer_output [$iterm getInst]]
        }
      }
    }
  }
  if {![llength $gated]} {
    continue
  }
  set target [list [expr {min([mean [late_arrivals $gated]], $median)}] \
    [expr {min([mean [early_arrivals $gated]], $early_median)}]]
  foreach leaf $leaves {
    if {[mean [late_arrivals [leaf_registers $leaf]]] < [lindex $target 0] - $cts_leaf_tolerance} {
      lappend plain_leaves $leaf $target
    }
  }
}
set gated_buffers [lsort -unique $gated_buffers]

proc leaf_error {leaf target} {
  set registers [leaf_registers $leaf]
  lassign $target late early
  return [expr {max(abs([mean [late_arrivals $registers]] - $late), abs([mean [early_arrivals $registers]] - $early))}]
}

# The tree hangs leaves of ungated registers on nets that also drive clock gates, and those registers are then
# clocked a gate's delay ahead of the gated ones beside them. A front buffer costs a whole stage, so each early
# leaf takes the front buffer, or none, that brings it nearest the gated registers of its net at both corners.
# The sizes are tried on all such leaves at once.
set choices [dict create]
foreach {leaf target} $plain_leaves {
  dict set choices [$leaf getName] [list none [leaf_error $leaf $target]]
}
foreach master $cts_front_buffers {
  set fronts {}
  foreach {leaf target} $plain_leaves {
    lappend fronts [insert_buffer [$leaf findITerm A] $master "clkbuf_front_[llength $fronts]"]
  }
  estimate_parasitics -placement
  foreach {leaf target} $plain_leaves front $fronts {
    set error [leaf_error $leaf $target]
    if {$error < [lindex [dict get $choices [$leaf getName]] 1] - 1.0} {
      dict set choices [$leaf getName] [list $master $error]
    }
    remove_buffer $front
  }
}
set fronts 0
foreach {leaf target} $plain_leaves {
  set master [lindex [dict get $choices [$leaf getName]] 0]
  if {$master ne "none"} {
    insert_buffer [$leaf findITerm A] $master "clkbuf_front_$fronts"
    incr fronts
  }
}
puts "cts: [expr {[llength $plain_leaves] / 2}] plain leaves beside gates, $fronts given a front buffer"

# An ICGx1 slows behind a large buffer input, so the buffers behind gates whose registers come late are sized
# again, each to the size that clocks its latest register earliest.
set late_buffers {}
foreach buffer $gated_buffers {
  if {[tcl::mathfunc::max {*}[late_arrivals [registers_below [buffer_output $buffer]]]] > $median + $cts_late_band} {
    lappend late_buffers $buffer [[$buffer getMaster] getName]
  }
}
set choices [dict create]
foreach master $cts_gate_branch_buffers {
  foreach {buffer original} $late_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  foreach {buffer original} $late_buffers {
    dict set choices [$buffer getName] $master [tcl::mathfunc::max {*}[late_arrivals [registers_below [buffer_output $buffer]]]]
  }
}
set resized 0
foreach {buffer original} $late_buffers {
  set best $original
  dict for {master arrival} [dict get $choices [$buffer getName]] {
    if {$arrival < [dict get $choices [$buffer getName] $best] - 1.0} {
      set best $master
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    incr resized
  }
}
estimate_parasitics -placement
puts "cts: [expr {[llength $late_buffers] / 2}] late buffers behind gates, $resized resized"

# The gates in front of late registers are sized the same way, since an ICGx1 is slow behind the loads that the
# tree gives it.
set late_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] && [tcl::mathfunc::max {*}[late_arrivals $registers]] > $median + $cts_late_band} {
    lappend late_gates $inst [[$inst getMaster] getName]
  }
}
set choices [dict create]
foreach master $cts_gate_sizes {
  foreach {gate original} $late_gates {
    $gate swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  foreach {gate original} $late_gates {
    dict set choices [$gate getName] $master [tcl::mathfunc::max {*}[late_arrivals [registers_below [[$gate findITerm GCLK] getNet]]]]
  }
}
set resized 0
foreach {gate original} $late_gates {
  set best $original
  dict for {master arrival} [dict get $choices [$gate getName]] {
    if {$arrival < [dict get $choices [$gate getName] $best] - 1.0} {
      set best $master
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    incr resized
  }
}
estimate_parasitics -placement
puts "cts: [expr {[llength $late_gates] / 2}] gates in front of late registers, $resized resized"

# tail trim by size
# The tree builder balances the branches behind gates coarsely, so a few branches end well before or after the
# rest. Every tree cell from cts_balance_first_level down is sized, level by level from the root, to bring the
# registers below it into a window around the bulk of the tree, late at the slow corner and early at the fast
# one. A size is judged by the arrival below the cell less that at its input, since all cells of a level change
# size together in a trial and load their drivers with it. Note that the load that a larger cell puts on its own
# driver is left out of that judgement.
proc cell_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc cell_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return [$output getNet]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc window_error {late_range early_range} {
  lassign $late_range late_first late_last
  lassign $early_range early_first early_last
  set late [expr {max($late_last - $::late_high, 0) + max($::late_low - $late_first, 0)}]
  set early [expr {max($early_last - $::early_high, 0) + max($::early_low - $early_first, 0)}]
  return [expr {$late + $::cts_balance_fast_weight * $early}]
}

proc range_below {arrivals indices {shift 0}} {
  set values [lmap index $indices { expr {[lindex $arrivals $index] + $shift} }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set levels [dict create]
set nets [list [list $clock_root 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  foreach iterm [clock_sinks $net] {
    if {([is_gate $iterm] && [[$iterm getMTerm] getName] eq "CLK") || [is_buffer_input $iterm]} {
      dict lappend levels $level [$iterm getInst]
      lappend nets [list [cell_output [$iterm getInst]] [expr {$level + 1}]]
    }
  }
}
set registers [registers_below $clock_root]
set register_pins [lmap iterm $registers { pin_of $iterm }]
set register_index [dict create]
foreach iterm $registers {
  dict set register_index [$iterm getId] [dict size $register_index]
}

set late [lsort -real [late_arrivals $registers]]
set early [lsort -real [early_arrivals $registers]]
set low [expr {int([llength $late] * $cts_balance_share)}]
set high [expr {[llength $late] - 1 - $low}]
lassign [list [lindex $late $low] [lindex $late $high] [lindex $early $low] [lindex $early $high]] \
  late_low late_high early_low early_high
puts [format "cts: registers late %.1f to %.1f ps, early %.1f to %.1f ps, windows %.1f to %.1f and %.1f to %.1f ps" \
  [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end] $late_low $late_high $early_low $early_high]

set resized 0
dict for {level cells} $levels {
  if {$level < $cts_balance_first_level} {
    continue
  }
  foreach sizes [list $cts_balance_buffers $cts_gate_sizes] {
    set late [lmap pin $register_pins { get_property $pin arrival_max_rise }]
    set early [lmap pin $register_pins { get_property $pin arrival_min_rise }]
    set group {}
    foreach inst $cells {
      set position [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$position < 0 || [$inst isDoNotTouch]} {
        continue
      }
      set indices [lmap iterm [registers_below [cell_output $inst]] { dict get $register_index [$iterm getId] }]
      if {![llength $indices]} {
        continue
      }
      set error [window_error [range_below $late $indices] [range_below $early $indices]]
      if {$error > 0} {
        set pin [pin_of [cell_input $inst]]
        lappend group [list $inst [[$inst getMaster] getName] $pin $indices \
          [lrange $sizes [expr {max($position - $cts_balance_steps_down, 0)}] end] \
          [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $error]
      }
    }
    if {![llength $group]} {
      continue
    }
    set choices [dict create]
    foreach entry $group {
      lassign $entry inst master pin indices allowed late_input early_input error
      dict set choices [$inst getName] [list $master $error]
    }
    foreach master [lsort -unique [concat {*}[lmap entry $group { lindex $entry 4 }]]] {
      set tried {}
      foreach entry $group {
        lassign $entry inst original pin indices allowed
        if {$master in $allowed && $master ne $original} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          lappend tried $entry
        }
      }
      if {![llength $tried]} {
        continue
      }
      estimate_parasitics -placement
      set late [lmap pin $register_pins { get_property $pin arrival_max_rise }]
      set early [lmap pin $register_pins { get_property $pin arrival_min_rise }]
      foreach entry $tried {
        lassign $entry inst original pin indices allowed late_input early_input
        set late_shift [expr {$late_input - [get_property $pin arrival_max_rise]}]
        set early_shift [expr {$early_input - [get_property $pin arrival_min_rise]}]
        set error [window_error [range_below $late $indices $late_shift] [range_below $early $indices $early_shift]]
        if {$error < [lindex [dict get $choices [$inst getName]] 1] - $cts_balance_gain} {
          dict set choices [$inst getName] [list $master $error]
        }
        $inst swapMaster [[ord::get_db] findMaster $original]
      }
    }
    foreach entry $group {
      lassign $entry inst original
      set best [lindex [dict get $choices [$inst getName]] 0]
      if {$best ne $original} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        incr resized
      }
    }
    estimate_parasitics -placement
  }
}
set late [late_arrivals $registers]
set early [early_arrivals $registers]
puts [format "cts: %d tree cells resized, registers late %.1f to %.1f ps, early %.1f to %.1f ps" $resized \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# memory taps
# Each memory is clocked through a chain of its own: a tap buffer beside the driver of a tree net, pads if
# needed, and a buffer at the memory's pin edge, because the clock pins' load is large and a long wire behind it
# blunts the edge. The tap net and the pads are chosen by arrival, so that each memory pin keeps its offset from
# the mean register clock pin, late at the slow corner and early at the fast one, whatever the depth of the
# register tree. The chain is built again until both offsets land within the tolerance.
# The trunks below the root are left alone, because a tap there slows every register behind them.
set tree_nets {}
set nets [list [list $clock_root 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  set inputs [lmap iterm [clock_sinks $net] { expr {[is_buffer_input $iterm] ? $iterm : [continue]} }]
  if {![llength $inputs]} {
    continue
  }
  if {$level > 0 && $level ni $memory_tap_trunk_levels} {
    set driver [leaf_driver $net]
    lappend tree_nets [list $net [tcl::mathfunc::max {*}[late_arrivals $inputs]] \
      [tcl::mathfunc::min {*}[early_arrivals $inputs]] {*}[[$driver getInst] getLocation]]
  }
  foreach iterm $inputs {
    lappend nets [list [buffer_output [$iterm getInst]] [expr {$level + 1}]]
  }
}
set registers [registers_below $clock_root]
set register_late [mean [late_arrivals $registers]]
set register_early [mean [early_arrivals $registers]]

proc build_memory_chain {buffer net x y pads index} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set tap [insert_buffer $input $::memory_tap_buffer "clkbuf_memory_tap_$index"]
  $tap setLocation $x $y
  set chain [list $tap]
  for {set pad 0} {$pad < $pads} {incr pad} {
    lappend chain [insert_buffer $input $::memory_tap_buffer "clkbuf_memory_pad_${index}_$pad"]
  }
  return $chain
}

set memory_pins [dict create]
foreach {iterm root} $memory_clocks {
  dict lappend memory_pins [$iterm getInst] $iterm
}
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_index 0
dict for {inst iterms} $memory_pins {
  set box [$inst getBBox]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set step [expr {round(($ram_halo + 1.0) * $dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $step - [$memory_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![dict exists $memory_clock_offsets [$inst getName]]} {
    error "no clock offset for [$inst getName]"
  }
  lassign [dict get $memory_clock_offsets [$inst getName]] late_offset early_offset
  set late_target [expr {$register_late + $late_offset}]
  set early_target [expr {$register_early + $early_offset}]

  set buffer [odb::dbInst_create $block $memory_master "clkbuf_memory_$memory_index"]
  set memory_net [odb::dbNet_create $block "clknet_memory_$memory_index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $memory_net
  }

  set late_chain $memory_tap_delay
  set early_chain [expr {$memory_tap_delay * $memory_fast_share}]
  set tried [dict create]
  while {1} {
    set late_pad $memory_pad_delay
    set early_pad [expr {$memory_pad_delay * $early_chain / $late_chain}]
    set reach $memory_tap_reach
    while {1} {
      set best ""
      set best_error 1e30
      for {set pads 0} {$pads <= $memory_tap_pads} {incr pads} {
        foreach entry $tree_nets {
          lassign $entry net late early net_x net_y
          if {abs($net_x - $x) + abs($net_y - $y) > $reach * $dbu || [dict exists $tried [list [$net getName] $pads]]} {
            continue
          }
          set error [expr {max(abs($late + $late_chain + $pads * $late_pad - $late_target),
                               abs($early + $early_chain + $pads * $early_pad - $early_target))}]
          if {$error < $best_error} {
            set best [list $entry $pads]
            set best_error $error
          }
        }
      }
      if {$best_error <= $memory_pad_delay / 2.0 || $reach >= 4 * $memory_tap_reach} {
        break
      }
      set reach [expr {$reach + $memory_tap_reach / 2.0}]
    }
    if {[dict size $tried] >= $memory_tap_tries} {
      set best [lindex [lsort -real -index 1 [dict values $tried]] 0 0]
    }
    if {$best eq ""} {
      error "no tree net within reach of [$inst getName]"
    }
    lassign $best entry pads
    lassign $entry tap_net tap_late tap_early tap_x tap_y
    set chain [build_memory_chain $buffer $tap_net $tap_x $tap_y $pads $memory_index]
    estimate_parasitics -placement
    set late [tcl::mathfunc::max {*}[late_arrivals $iterms]]
    set early [tcl::mathfunc::min {*}[early_arrivals $iterms]]
    set miss [expr {max(abs($late - $late_target), abs($early - $early_target))}]
    if {$miss <= $memory_tap_tolerance || [dict size $tried] >= $memory_tap_tries} {
      break
    }
    dict set tried [list [$tap_net getName] $pads] [list $best $miss]
    set late_chain [expr {max($late - $tap_late - $pads * $late_pad, 1.0)}]
    set early_chain [expr {max($early - $tap_early - $pads * $early_pad, 1.0)}]
    foreach cell [lreverse $chain] {
      remove_buffer $cell
    }
  }
  # the repair steps would otherwise size the chain off its offsets
  foreach cell [concat $chain [list $buffer]] {
    $cell setDoNotTouch 1
  }
  puts [format "cts: %s on %s from %s with %d pads, late %.1f ps against %.1f ps, early %.1f ps against %.1f ps" \
    [$inst getName] [$buffer getName] [$tap_net getName] $pads $late $late_target $early $early_target]
  incr memory_index
}

# The register port's tree builds leaves of about twenty registers, whose edges alone take up most of its 5 ps
# skew bound. Each of its leaves is split in two by location, the new half on a copy of the leaf buffer.
set split 0
foreach net [leaf_nets [[$block findBTerm cfg_clk] getNet]] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] <= $cfg_clk_leaf_size} {
    continue
  }
  set driver [[leaf_driver $net] getInst]
  set span_x [expr {[tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]] - [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]}]
  set span_y [expr {[tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]] - [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]]}]
  set sinks [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set half [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split"]
  set copy_net [odb::dbNet_create $block "clknet_split_$split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $half {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "cts: $split leaves of cfg_clk split"

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/4_cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1 > $build_dir/reports/4_cts_hold_before.rpt

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/4_cts_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v
