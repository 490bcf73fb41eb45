set start_db $::env(IR_DB)
set corners [list $::env(IR_CORNER)]
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc
set corner [lindex $corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# sheet resistance of chosen layers, in ohms a square, in place of the estimate figures of the setup
foreach {layer ohms} $::env(IR_SHEET) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  puts [format "sheet resistance %s %.3f ohm" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# instance power
# Without a power file the cells take the timer's power at a global activity and the memories their planned
# power. A power file (instance, cell, three parts, total in watts, tab separated, with a title line) gives
# every instance its own power, and the memories get their planned power on top of it.
# The planned power is that of the clk period, and IR_MACRO_SCALE (shape and factor pairs) multiplies it for
# the named shapes.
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
set_power_activity -global -activity $::env(IR_ACTIVITY)
if {$::env(IR_POWER_FILE) ne ""} {
  set file [open $::env(IR_POWER_FILE)]
  gets $file
  set total 0.0
  set cells 0.0
  set given 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage power
    if {[$block findInst $name] eq "NULL" || ![string is double -strict $power]} {
      error "power file line not understood or instance unknown: $line"
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {[dict exists $macro_power $master]} {
      set power [expr {$power + [dict get $macro_power $master]}]
    } else {
      set cells [expr {$cells + $power}]
    }
    set total [expr {$total + $power}]
    set_pdnsim_inst_power -inst $name -power $power -corner $corner
    incr given
  }
  close $file
  if {$given != [llength [$block getInsts]]} {
    error "the power file gives $given of [llength [$block getInsts]] instances"
  }
  puts [format "power file: %.2f mW in all, %.2f mW in the cells" [expr {$total * 1e3}] [expr {$cells * 1e3}]]
} else {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
    }
  }
}

set voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VDD -voltage $voltage -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner
estimate_parasitics -placement
report_power -corner $corner

# vertical M9 straps of a net, west to east: x, bottom, height
proc m9_straps {net} {
  global block dbu
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] \
          [expr {[$box getDX] / double($dbu)}]]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

# feed pattern: which straps of a net are fed (every Nth from the west, or the two end straps), and
# at which shares of the strap's height
set pattern $::env(IR_PATTERN)
set stride [dict get $pattern stride]
set shares [dict get $pattern shares]
set results [open $out_dir/result.txt w]
foreach net {VDD VSS} {
  set straps [m9_straps $net]
  set count [llength $straps]
  set fed {}
  for {set index 0} {$index < $count} {incr index} {
    if {($stride eq "ends" && ($index == 0 || $index == $count - 1)) || ($stride ne "ends" && $index % $stride == 0)} {
      lappend fed [lindex $straps $index]
    }
  }
  if {![llength $fed]} {
    error "pattern $pattern feeds no M9 strap of $net"
  }
  set sources [open $out_dir/$net.vsrc w]
  set source_size $::env(IR_SOURCE_SIZE)
  foreach strap $fed {
    lassign $strap x y0 height width
    if {$source_size eq "strap"} {
      set source_size $width
    }
    foreach share $shares {
      puts $sources [format "%.3f, %.3f, %.2f, %.2f" $x [expr {$y0 + $share * $height}] $source_size \
        [expr {$net eq "VDD" ? $voltage : 0.0}]]
    }
  }
  close $sources

  with_output_to_variable report {
    analyze_power_grid -net $net -corner $corner -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
  }
  puts $report
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $report -> worst] || ![regexp {Percentage drop\s*:\s*(\S+)} $report -> percent]} {
    error "no drop figures in the report of $net"
  }

  # worst pin of the net
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  set worst_pin {}
  set worst_gap -1
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set pin_voltage [lindex $fields end]
    set gap [expr {abs($pin_voltage - ($net eq "VDD" ? $voltage : 0.0))}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst_pin $fields
    }
  }
  close $file
  if {$worst_gap < 0} {
    error "no pin voltages for $net"
  }
  puts $results [format "%s strap_count %d fed %d points %d drop_percent %s worst_volts %s worst_pin %s" \
    $net $count [llength $fed] [expr {[llength $fed] * [llength $shares]}] $percent $worst [join $worst_pin ,]]
  puts $results "$net fed_x [lmap strap $fed { format %.3f [lindex $strap 0] }]"
}
close $results
