set start_db $::env(BUILD_DIR)/$::env(IR_STAGE).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc

# memories at the planned power of the clk period
# IR_MACRO_SCALE (shape and factor pairs) multiplies the planned power of the named shapes, for a mode of
# operation whose memory activity differs from the one that the planned power stands for.
set period $::env(CLK_PERIOD_PS)
if {![dict exists $macro_power $period]} {
  error "no planned memory power for a clk period of $period ps"
}
set macro_power [dict get $macro_power $period]
set macro_scale {}
if {[info exists ::env(IR_MACRO_SCALE)]} {
  set macro_scale $::env(IR_MACRO_SCALE)
}
dict for {shape factor} $macro_scale {
  if {![dict exists $macro_power $shape] || ![string is double -strict $factor]} {
    error "IR_MACRO_SCALE: $shape $factor is not a memory with planned power and a factor"
  }
  dict set macro_power $shape [expr {[dict get $macro_power $shape] * $factor}]
}
dict for {shape power} $macro_power {
  puts [format "planned power %s %.2f mW" $shape [expr {$power * 1e3}]]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}

# feed points on the M9 straps, at a quarter and three quarters of their height
foreach net {VDD VSS} {
  set sources [open $build_dir/reports/ir_$net.vsrc w]
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        continue
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set height [expr {[$box dy] / double($dbu)}]
      foreach share {0.25 0.75} {
        puts $sources [format "%.3f, %.3f, 1.6, %.2f" $x [expr {$y0 + $share * $height}] [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
      }
    }
  }
  close $sources
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0 -corner slow
estimate_parasitics -placement
report_power -corner slow
analyze_power_grid -net VDD -corner slow -vsrc $build_dir/reports/ir_VDD.vsrc
analyze_power_grid -net VSS -corner slow -vsrc $build_dir/reports/ir_VSS.vsrc
