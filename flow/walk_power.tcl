set start_db $::env(WALK_DB)
set corners [list $::env(WALK_CORNER)]
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc
set corner [lindex $corners 0]
set block [ord::get_db_block]
set out_dir $::env(WALK_OUT)
file mkdir $out_dir
set period [get_property [get_clocks clk] period]

# parasitics: an extraction where one is given, else the flow's estimate
# The extraction leaves out drivers without a load (unused carry outputs and inputs). Any other driver
# without parasitics means that the file belongs to another layout, so the run stops.
if {$::env(WALK_SPEF) ne ""} {
  read_spef -corner $corner $::env(WALK_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics in $::env(WALK_SPEF), such as [lrange $loaded 0 4]"
  }
} else {
  estimate_parasitics -placement
}

# power of the cells and of the memories, in watts
proc power_split {} {
  global block
  set cells 0.0
  set memories 0.0
  foreach inst [$block getInsts] {
    set power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    if {[[$inst getMaster] isBlock]} {
      set memories [expr {$memories + $power}]
    } else {
      set cells [expr {$cells + $power}]
    }
  }
  return [list $cells $memories]
}

# timer's default activity, as the flow's drop analysis takes it
report_power -corner $corner
set results [open $out_dir/result.txt w]
lassign [power_split] cells memories
puts $results [format "default %s cells_mw %.2f memories_mw %.2f clk_period_ps %s" $corner [expr {$cells * 1e3}] \
  [expr {$memories * 1e3}] $period]

# reset walk
# Reset opens every entry clock gate, so every clock pin toggles at its clock's rate. The data and the
# inputs are held still, and the memories take their Liberty power at the clock rate.
set_power_activity -global -activity 0 -duty 0.5
set_power_activity -input -activity 0 -duty 0.5
report_power -corner $corner
lassign [power_split] cells memories
puts $results [format "walk %s cells_mw %.2f memories_mw %.2f clk_period_ps %s" $corner [expr {$cells * 1e3}] \
  [expr {$memories * 1e3}] $period]
close $results

# instance power file of the walk, in the form of the sign-off power report
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
  set power [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] {*}$power] \t]
}
close $table
