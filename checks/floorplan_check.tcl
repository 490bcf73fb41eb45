set ::env(BUILD_DIR) [file dirname $::env(CHECK_DEF)]
source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach shape {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$shape.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc routing_level {layer_name} {
  [$::tech findLayer $layer_name] getRoutingLevel
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.0 / $core_aspect) > 0.02} {
  miss [format "core is %.2f x %.2f um, not 2:1 with the long side west to east" $core_width $core_height]
}

# utilization of cells, taps and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set target [expr {100.0 * $core_utilization}]
puts [format "utilization %.1f%% (target %.0f%%, core %.2f x %.2f um)" $utilization $target $core_width $core_height]

# A routed layout also holds the clock tree and the hold and repair buffers. Its starting utilization is taken
# from the synthesized netlist with scan flops and the macros, as the floorplan sized the core.
proc netlist_area {netlist scan_masters} {
  set channel [open $netlist]
  set text [regsub -all {/\*.*?\*/} [regsub -all {//[^\n]*} [read $channel] {}] {}]
  close $channel
  set area 0.0
  foreach statement [split $text {;}] {
    set name [lindex [regexp -inline {^\S+} [string trim $statement]] 0]
    if {$name eq "" || $name in {module input output inout wire assign endmodule}} {
      continue
    }
    if {[dict exists $scan_masters $name]} {
      set name [dict get $scan_masters $name]
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      miss "$netlist holds $name, which has no LEF"
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

if {[info exists ::env(CHECK_NETLIST)]} {
  set start_area [netlist_area $::env(CHECK_NETLIST) [dict create {*}$scan_flops]]
  set start_utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
  puts [format "starting utilization %.1f%% (%s with scan flops)" $start_utilization $::env(CHECK_NETLIST)]
} else {
  set start_utilization $utilization
}
if {abs($start_utilization - $target) > $utilization_tolerance} {
  miss [format "utilization %.1f%% is not within %.1f points of %.0f%%" $start_utilization $utilization_tolerance $target]
}

# macros: orientation, grid, halos and keep-outs
set macro_count [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr macro_count $master
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    miss "$name stands in $orient, not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] - [$core xMin]}]
  set y [expr {[$box yMin] - [$core yMin]}]
  if {$x % round($site_width * $dbu) || $y % round($macro_grid_y * $dbu)} {
    miss "$name at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  set halo [expr {$master eq "fakeregfile_64x64" ? $regfile_halo : $ram_halo}]
  set h [expr {round($halo * $dbu) - 1}]
  set keep_out [list [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]]
  set instance_halo [$inst getHalo]
  if {$instance_halo eq "NULL" || [um [$instance_halo xMin]] < $halo - 0.001} {
    miss "$name has no halo of $halo um"
  }
  foreach row [$block getRows] {
    if {[overlaps $keep_out [box [$row getBBox]]]} {
      miss "row [$row getName] enters the keep-out of $name"
      break
    }
  }
  lappend keep_outs [list $name $keep_out]
}
foreach {master count} {fakeram_256x64 8 fakeregfile_64x64 2} {
  if {![dict exists $macro_count $master] || [dict get $macro_count $master] != $count} {
    miss "expected $count of $master"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach item $keep_outs {
    lassign $item name keep_out
    if {[overlaps $keep_out [box [$inst getBBox]]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      miss "[$inst getName] stands in the keep-out of $name"
    }
  }
}

# pins: edge by interface, layers
set die_x_mid [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          miss "supply pin $name has a shape on $layer"
        }
        continue
      }
      if {[routing_level $layer] > [routing_level $top_signal_layer]} {
        miss "pin $name is on $layer, above $top_signal_layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$x <= [$die xMin] + $dbu} {
        set edge west
      } elseif {$x >= [$die xMax] - $dbu} {
        set edge east
      } elseif {$y >= [$die yMax] - $dbu} {
        set edge north
      } else {
        set edge south
      }
      set wanted north
      if {[string match lkp_* $name] || [string match res_* $name]} {
        set wanted west
      } elseif {[string match prd_* $name]} {
        set wanted east
      }
      if {$edge ne $wanted} {
        miss "pin $name is on the $edge edge, not $wanted"
      }
      if {$name eq "clk" && abs($x - $die_x_mid) > 0.05 * [$die dx]} {
        miss "clk stands [format %.1f [um [expr {$x - $die_x_mid}]]] um from the middle of the north edge"
      }
    }
  }
}

# register files within reach of the resolve pins
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    set bterm [$block findBTerm "res_tag\[$bit\]"]
    set iterm [$inst findITerm "raddr_in\[$bit\]"]
    if {$bterm eq "NULL" || $iterm eq "NULL"} {
      miss "res_tag\[$bit\] or [$inst getName]/raddr_in\[$bit\] is missing"
      continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin [$iterm getBBox]
    set reach [um [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
      + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
    if {$reach > $regfile_reach} {
      miss [format "[$inst getName]/raddr_in\[$bit\] is %.1f um from res_tag\[$bit\]" $reach]
    }
  }
}

# routing layers in the settings and the grid
if {[routing_level [lindex [split $signal_layers -] end]] > [routing_level $top_signal_layer]} {
  miss "signal routing reaches [lindex [split $signal_layers -] end], above $top_signal_layer"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && !$supply && [$layer getRoutingLevel] > [routing_level $top_signal_layer]} {
        miss "net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > [routing_level $top_signal_layer]} {
        miss "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan inputs and the port that a net reaches through buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && ([regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]])} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chains_on [dict create]
for {set chain 0} {$chain < $scan_chains_clk + $scan_chains_cfg_clk} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    miss "scan_in\[$chain\] is missing"
    continue
  }
  set loads [chain_loads [$bterm getNet]]
  set domain ""
  set last ""
  set length 0
  while {1} {
    set flops [lsearch -all -inline -index 0 $loads flop]
    # a chain's last flop may also drive a functional output, which is no fork of the chain
    set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] {scan_out*}]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      set port [clock_port [[$flop findITerm CLK] getNet]]
      if {$domain eq ""} {
        set domain $port
      } elseif {$port ne $domain} {
        miss "chain $chain crosses from $domain to $port at [$flop getName]"
        break
      }
      set last $flop
      incr length
      if {$length > $scan_flops} {
        miss "chain $chain loops"
        break
      }
      set loads [chain_loads [[$flop findITerm QN] getNet]]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
        miss "chain $chain ends on [lindex $ports 0 1]"
      }
      break
    } else {
      miss "chain $chain forks or stops after $length flops"
      break
    }
  }
  if {$last ne "" && [regexp "\\.$sync_first_stage\\$" [$last getName]]} {
    miss "chain $chain ends on synchronizer stage [$last getName]"
  }
  dict incr chains_on $domain
  incr chained $length
  puts "chain $chain: $length flops on $domain"
}
if {[dict exists $chains_on clk] ? [dict get $chains_on clk] != $scan_chains_clk : 1} {
  miss "clk has not $scan_chains_clk chains"
}
if {[dict exists $chains_on cfg_clk] ? [dict get $chains_on cfg_clk] != $scan_chains_cfg_clk : 1} {
  miss "cfg_clk has not $scan_chains_cfg_clk chain"
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on a chain"
}

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: pass"
exit 0
