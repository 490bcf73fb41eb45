set start_db $::env(CHANGE_START)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# lookups
# Registers are found by their RTL names. Synthesis appends the register kind after a dollar sign, and
# the database escapes the brackets of a bit.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set mark [string first {$_} $name]
  if {$mark > 0} {
    dict set registers [string range $name 0 [expr {$mark - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "change: no register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "change: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

# The kit's scan flops have an inverted output only, so a register's output net carries its complement.
proc register_complement {name} {
  pin_net [register $name] QN
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new cells and nets, with the nets whose pins change
set added {}
set touched {}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc add_cell {name master pins} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "change: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $found $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# register-port signals, from the complements that the flops give
set request_n [register_complement u_regs.u_request_sync.stage_2]
set acknowledge_n [register_complement u_regs.acknowledge]
set write_n [register_complement u_cfg_port.hold_we]
set write_data_1_n [register_complement {u_cfg_port.hold_wdata[1]}]
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [register_complement "u_cfg_port.hold_addr\[$bit\]"]
}

# The reset of the clk domain is the output of the synchronizer's bypass mux: the one logic cell, other
# than buffers, inverters and the next scan flop, that reads the second stage.
set reset_mux {}
foreach iterm [loads [register_complement u_clk_reset_sync.stage_2]] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] ne "SI" && ![string match BUF* $master] && ![string match INV* $master]} {
    lappend reset_mux [$iterm getInst]
  }
}
if {[llength $reset_mux] != 1} {
  error "change: the reset synchronizer's second stage feeds [llength $reset_mux] logic cells, not one mux"
}
set reset_root [pin_net [lindex $reset_mux 0] Y]

# decode of an access to ID or CONTROL
set request [add_net eco_request]
add_cell eco_request_inverter INVx1_ASAP7_75t_R [list A $request_n Y $request]
set address_low_zero [add_net eco_address_low_zero]
add_cell eco_address_low_gate AND4x1_ASAP7_75t_R [list A $acknowledge_n B $address_n(1) C $address_n(2) D $address_n(3) Y $address_low_zero]
set address_high_zero [add_net eco_address_high_zero]
add_cell eco_address_high_gate AND4x1_ASAP7_75t_R [list A $address_n(4) B $address_n(5) C $address_n(6) D $address_n(7) Y $address_high_zero]
set access_first_pair [add_net eco_access_first_pair]
add_cell eco_access_gate AND3x1_ASAP7_75t_R [list A $address_low_zero B $address_high_zero C $request Y $access_first_pair]
set address_0 [add_net eco_address_0]
add_cell eco_address_0_inverter INVx1_ASAP7_75t_R [list A $address_n(0) Y $address_0]
set write [add_net eco_write]
add_cell eco_write_inverter INVx1_ASAP7_75t_R [list A $write_n Y $write]

# CONTROL.PREDICT_DISABLE: loaded from write data bit 1 by a CONTROL write, cleared by reset
set control_write [add_net eco_control_write]
add_cell eco_control_write_gate AND3x1_ASAP7_75t_R [list A $access_first_pair B $address_0 C $write Y $control_write]
set control_hold [add_net eco_control_hold]
add_cell eco_control_hold_inverter INVx1_ASAP7_75t_R [list A $control_write Y $control_hold]
set predict_disable_n [add_net eco_predict_disable_n]
set next_n [add_net eco_predict_disable_next_n]
add_cell eco_predict_disable_mux AO22x1_ASAP7_75t_R \
  [list A1 $control_write A2 $write_data_1_n B1 $control_hold B2 $predict_disable_n Y $next_n]
set next [add_net eco_predict_disable_next]
set reset_gate [add_cell eco_predict_disable_reset NOR2x1_ASAP7_75t_R [list B $next_n Y $next]]
set flop [add_cell {u_regs.predict_disable$_DFFE_PP_} SDFHx1_ASAP7_75t_R [list D $next QN $predict_disable_n]]
set predict_disable [add_net eco_predict_disable]
add_cell eco_predict_disable_inverter INVx1_ASAP7_75t_R [list A $predict_disable_n Y $predict_disable]

# read data: ID bits 0 and 1 of the new revision, and CONTROL bit 1
# A read of ID or CONTROL sets the bits over what the old read mux gives, which is 0 there for bit 1.
set read_id_n [add_net eco_read_id_n]
add_cell eco_read_id_gate NAND2x1_ASAP7_75t_R [list A $access_first_pair B $address_n(0) Y $read_id_n]
set read_data_0 [pin_net [register {u_regs.read_data[0]}] D]
set read_data_0_next [add_net eco_read_data_0_next]
add_cell eco_read_data_0_gate AND2x2_ASAP7_75t_R [list A $read_data_0 B $read_id_n Y $read_data_0_next]
move_load [[register {u_regs.read_data[0]}] findITerm D] $read_data_0_next

set read_bit_1 [add_net eco_read_bit_1]
add_cell eco_read_bit_1_gate OA21x2_ASAP7_75t_R [list A1 $address_n(0) A2 $predict_disable B $access_first_pair Y $read_bit_1]
set read_data_1 [pin_net [register {u_regs.read_data[1]}] D]
set read_data_1_next [add_net eco_read_data_1_next]
add_cell eco_read_data_1_gate OR2x2_ASAP7_75t_R [list A $read_data_1 B $read_bit_1 Y $read_data_1_next]
move_load [[register {u_regs.read_data[1]}] findITerm D] $read_data_1_next

# direction of the prediction
# The sum's sign register gives taken on its output and not taken after an inverter. Of their loads, the
# one that forms prd_taken and those of the history module take the gated direction; the magnitude and
# the confidence keep the sign.
set taken [register_complement {u_sum.sum[11]}]
set prd_taken_input [pin_net [register u_sum.prd_taken] D]
set not_taken {}
set prediction_loads {}
set history_loads {}
foreach iterm [loads $taken] {
  set inst [$iterm getInst]
  if {[$inst findITerm Y] eq "NULL"} {
    continue
  }
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend not_taken [pin_net $inst Y]
  } elseif {[pin_net $inst Y] eq $prd_taken_input} {
    lappend prediction_loads $iterm
  } elseif {[string match u_history.* [$inst getName]]} {
    error "change: the history reads the taken sign directly at [$inst getName]"
  }
}
foreach net $not_taken {
  foreach iterm [loads $net] {
    if {[string match u_history.* [[$iterm getInst] getName]]} {
      lappend history_loads $iterm
    }
  }
}
if {[llength $prediction_loads] != 1 || [llength $history_loads] < 1} {
  error "change: found [llength $prediction_loads] prediction and [llength $history_loads] history loads of the sign"
}

set taken_gated [add_net eco_taken]
add_cell eco_taken_gate AND2x2_ASAP7_75t_R [list A $taken B $predict_disable_n Y $taken_gated]
move_load [lindex $prediction_loads 0] $taken_gated
set not_taken_gated [add_net eco_not_taken]
add_cell eco_not_taken_gate OR2x2_ASAP7_75t_R [list A [[lindex $history_loads 0] getNet] B $predict_disable Y $not_taken_gated]
foreach iterm $history_loads {
  move_load $iterm $not_taken_gated
}

# placement
# Each new cell goes to the free sites nearest the mean of the cells that it connects to. Filler cells are
# taken out only under it, every other cell stays where it is, and the gaps are filled again at the end.
proc target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {$neighbour in $::added} {
        if {![dict exists $::targets [$neighbour getName]]} {
          continue
        }
        lassign [dict get $::targets [$neighbour getName]] x y
      } else {
        lassign [location $neighbour] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set targets {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set found [target $inst]
    if {[llength $found]} {
      dict set targets [$inst getName] $found
    }
  }
}

# free sites: the rows' runs of abutting filler cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_list [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc free_spans {y} {
  if {![dict exists $::spacers $y]} {
    return {}
  }
  set spans {}
  foreach entry [lsort -integer -index 0 [dict get $::spacers $y]] {
    lassign $entry left right
    if {[llength $spans] && [lindex $spans end 1] == $left} {
      lset spans end 1 $right
    } else {
      lappend spans [list $left $right]
    }
  }
  return $spans
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach row_y [dict keys $::row_list] {
    set row_cost [expr {abs($row_y + $height / 2 - $y)}]
    if {[llength $best] && $row_cost >= [lindex $best 0]} {
      continue
    }
    lassign [dict get $::row_list $row_y] row x_min
    foreach span [free_spans $row_y] {
      lassign $span left right
      if {$right - $left < $width} {
        continue
      }
      set spot [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set spot [expr {$x_min + (($spot - $x_min) / $::site_width) * $::site_width}]
      if {$spot < $left} {
        incr spot $::site_width
      }
      set cost [expr {$row_cost + abs($spot + $width / 2 - $x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $spot $row]
      }
    }
  }
  if {![llength $best]} {
    error "change: no free sites for [$inst getName]"
  }
  lassign $best cost row_y spot row

  # filler cells under the new cell
  set kept {}
  foreach entry [expr {[dict exists $::spacers $row_y] ? [dict get $::spacers $row_y] : {}}] {
    lassign $entry left right spacer
    if {$left < $spot + $width && $right > $spot} {
      puts "change: removed filler [$spacer getName] [[$spacer getMaster] getName]"
      lappend ::removed_fill [$spacer getName]
      odb::dbInst_destroy $spacer
    } else {
      lappend kept $entry
    }
  }
  dict set ::spacers $row_y $kept

  $inst setOrient [$row getOrient]
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  puts [format "change: added %s %s at %.3f %.3f, %.1f um from its target" [$inst getName] [$master getName] \
    [expr {double($spot) / [$::block getDefUnits]}] [expr {double($row_y) / [$::block getDefUnits]}] \
    [expr {double($cost) / [$::block getDefUnits]}]]
}

set removed_fill {}
foreach inst $added {
  if {$inst ne $flop} {
    lassign [dict get $targets [$inst getName]] x y
    place_near $inst $x $y
  }
}

# The new register joins the clock leaf and the scan chain of the nearest register on the free-running clk
# tree whose successor in the chain hangs on the same leaf, so that the two new scan links see no skew.
# A leaf is free-running when only buffers and inverters lie between it and the clk port.
proc free_running {net} {
  while {[$net getBTerms] eq {} || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return 1
}

lassign [dict get $targets [$flop getName]] x y
set chosen {}
set leaves {}
foreach cell [all_registers -clock clk -edge_triggered] {
  set previous [sta::sta_to_db_inst $cell]
  if {[$previous findITerm SI] eq "NULL" || [$previous findITerm QN] eq "NULL"} {
    continue
  }
  set net [pin_net $previous QN]
  set successors {}
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    continue
  }
  set successor [[lindex $successors 0] getInst]
  set leaf [pin_net $previous CLK]
  if {[pin_net $successor CLK] ne $leaf} {
    continue
  }
  if {![dict exists $leaves [$leaf getName]]} {
    dict set leaves [$leaf getName] [free_running $leaf]
  }
  if {![dict get $leaves [$leaf getName]]} {
    continue
  }
  lassign [location $previous] px py
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  if {![llength $chosen] || $distance < [lindex $chosen 0]} {
    set chosen [list $distance $previous [lindex $successors 0]]
  }
}
if {![llength $chosen]} {
  error "change: no scan link in the clk domain to join"
}
lassign $chosen distance previous successor_si
[$flop findITerm CLK] connect [pin_net $previous CLK]
touch [pin_net $previous CLK]
[$flop findITerm SE] connect [pin_net $previous SE]
touch [pin_net $previous SE]
[$flop findITerm SI] connect [pin_net $previous QN]
touch [pin_net $previous QN]
move_load $successor_si $predict_disable_n
puts "change: scan chain [$previous getName] -> [$flop getName] -> [[$successor_si getInst] getName], clock [[pin_net $previous CLK] getName]"

# reset from the tree net nearest the register, of the same polarity as the root
set best {}
set reset_parity {}
set queue [list $reset_root]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net in $seen} {
    continue
  }
  lappend seen $net
  lassign [location [[$net getFirstOutput] getInst]] dx dy
  set parity [expr {[dict exists $::reset_parity [$net getName]] ? [dict get $::reset_parity [$net getName]] : 0}]
  if {!$parity} {
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  foreach iterm [loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set child [pin_net [$iterm getInst] Y]
      dict set ::reset_parity [$child getName] [expr {$parity ^ [string match INV* $master]}]
      lappend queue $child
    }
  }
}
set reset_net [lindex $best 1]
[$reset_gate findITerm A] connect $reset_net
touch $reset_net
puts "change: reset from [$reset_net getName]"

place_near $flop $x $y
global_connect

# routing of the touched nets alone
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "change: [llength $added] cells added, [llength $removed_fill] filler cells removed, [llength $touched] nets routed, $rerouted of them rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_3_change_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
check_placement

# timing of the changed block
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_*]] -digits 1 \
  > $build_dir/reports/5_3_change_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells eco_*]] -digits 1 \
  > $build_dir/reports/5_3_change_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_3_change.odb
write_def $build_dir/5_3_change.def
