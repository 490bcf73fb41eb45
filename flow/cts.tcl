set start_db $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
set ::clock_tree_built 0
read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer

# The tree builder would give the memories a tree of their own, clocked well ahead of the flops.
# Their clock pins come off before the tree and hang on its nearest register leaf afterwards.
set block [ord::get_db_block]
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

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach {iterm root} $memory_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net [leaf_nets $root] {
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
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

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
