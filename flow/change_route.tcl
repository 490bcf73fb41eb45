set start_db $::env(BUILD_DIR)/7_1_change.odb
source flow/setup.tcl
set build_dir $::env(BUILD_DIR)
set block [ord::get_db_block]
set change_layers M2-M4

# nets of the change
set change_nets [dict create]
set channel [open $build_dir/reports/change_nets.txt]
while {[gets $channel line] >= 0} {
  dict set change_nets [lindex $line 1] [lindex $line 0]
}
close $channel

# Every other net keeps its wiring: its shapes become special wiring, which the routers leave in place and
# route around, since they would otherwise move wires of other nets to make room.
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $change_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "change: net [$net getName] has no wiring but is not a net of the change"
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "change route: $held nets held as special wiring, [dict size $change_nets] nets to route"

# route the nets of the change alone, within the lower signal layers
set_routing_layers -signal $change_layers
set_global_routing_layer_adjustment $change_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/reports/7_2_congestion.rpt
detailed_route -output_drc $build_dir/reports/7_2_route_drc.rpt -bridge_antennas \
  -bottom_routing_layer [lindex [split $change_layers -] 0] -top_routing_layer [lindex [split $change_layers -] 1] \
  -droute_end_iter $route_iterations
write_def $build_dir/7_2_route_scratch.def
