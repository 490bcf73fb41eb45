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

proc driver_location {net} {
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    return {}
  }
  return [[$driver getInst] getLocation]
}

# Each memory gets a buffer of its own, fed from the net that drives the register leaf nearest that buffer. It
# then sees the registers' latency, and the registers on that leaf keep sharp edges. The buffer stands at the
# memory's pin edge, because the clock pins' load is large and a long wire behind it blunts the edge. A tap
# chosen by the memory's corner instead left up to 85 um of wire on a balanced net, and its registers late.
set memory_pins [dict create]
set memory_roots [dict create]
foreach {iterm root} $memory_clocks {
  dict lappend memory_pins [$iterm getInst] $iterm
  dict set memory_roots [$iterm getInst] $root
}
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_index 0
dict for {inst iterms} $memory_pins {
  set box [$inst getBBox]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {round(($ram_halo + 1.0) * $dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $step - [$memory_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  set y $pin_y

  set best ""
  set best_distance 1e30
  foreach net [leaf_nets [dict get $memory_roots $inst]] {
    set location [driver_location $net]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [[dict get $memory_roots $inst] getName] for [$inst getName]"
  }
  set leaf_driver [[leaf_driver $best] getInst]
  set buffer [odb::dbInst_create $block $memory_master "clkbuf_memory_$memory_index"]
  set memory_net [odb::dbNet_create $block "clknet_memory_$memory_index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $memory_net
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on [$buffer getName], fed beside the driver of [$best getName]"
  }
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
repair_timing -setup -skip_last_gasp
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
