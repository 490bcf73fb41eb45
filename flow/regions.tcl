proc instances_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance matches $patterns"
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return ""
  }
  return $net
}

proc drives_only {inst members} {
  foreach output [$inst getITerms] {
    set net [signal_net $output]
    if {![$output isOutputSignal] || $net eq ""} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# logic cells behind the data inputs of the given cells, back to registers and ports; with private set, a cell
# is taken only once every load that it drives is taken
proc fanin_cells {cells {private 0}} {
  set taken [dict create]
  foreach cell $cells {
    dict set taken $cell 1
  }
  set found {}
  set frontier $cells
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach input [$cell getITerms] {
        set net [signal_net $input]
        if {![$input isInputSignal] || [[$input getMTerm] getName] in {SE SI} || $net eq ""} {
          continue
        }
        foreach driver [$net getITerms] {
          set inst [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $taken $inst] || [is_register $inst]} {
            continue
          }
          if {$private && ![drives_only $inst $taken]} {
            continue
          }
          dict set taken $inst 1
          lappend found $inst
          lappend next $inst
        }
      }
    }
    set frontier $next
  }
  return $found
}

# logic cells ahead of the given ports, up to registers
proc fanout_cells {ports} {
  set taken [dict create]
  set nets [lmap port $ports { $port getNet }]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $taken $inst] || [is_register $inst]} {
          continue
        }
        dict set taken $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [signal_net $output] ne ""} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $taken]
}

# Global placement keeps a group inside its region, and legalization moves other cells out of it whatever the
# region type, so each region is sized for its group at about the placement density.
proc fence_cells {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach cell [lsort -unique $cells] {
    $group addInst $cell
    set master [$cell getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign $box x0 y0 x1 y1
  puts [format "region %s: %d cells, %.1f um2 in %.1f x %.1f um at (%.2f, %.2f), %.0f%% full" $name \
    [llength [$group getInsts]] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Buffers and logic that global placement left inside a region join its group, so that legalization does not
# push them out to the region's edge.
proc join_regions {} {
  set block [ord::get_db_block]
  set grouped [dict create]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set grouped $inst 1
    }
  }
  foreach group [$block getGroups] {
    set joined 0
    foreach box [[$group getRegion] getBoundaries] {
      foreach inst [$block getInsts] {
        if {[dict exists $grouped $inst] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          dict set grouped $inst 1
          incr joined
        }
      }
    }
    puts "region [$group getName]: $joined cells joined after global placement"
  }
}

# The regions go once placement is legal: later stages keep the cells near where they stand, and a region left
# in the layout would be written into the GDS as shapes on a layer of its own.
proc remove_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# edges of the register files and the RAM rows
set regfile_east 0.0
foreach inst [instances_named u_snapshot.u_rf_*.u_rf] {
  set regfile_east [expr {max($regfile_east, [[$inst getBBox] xMax] / double($dbu) + $regfile_halo)}]
}
set ram_west $die_width
set ram_south_top 0.0
set ram_north_bottom $die_height
foreach inst [instances_named u_large_*.u_bank_*.u_sram] {
  set box [$inst getBBox]
  set ram_west [expr {min($ram_west, [$box xMin] / double($dbu) - $ram_halo)}]
  if {[$box yMax] / double($dbu) < $die_height / 2} {
    set ram_south_top [expr {max($ram_south_top, [$box yMax] / double($dbu))}]
  } else {
    set ram_north_bottom [expr {min($ram_north_bottom, [$box yMin] / double($dbu))}]
  }
}

# resolve pins
set resolve_ports {}
set resolve_y 0.0
foreach port [$block getBTerms] {
  if {[string match res_* [$port getName]]} {
    lappend resolve_ports $port
    lassign [$port getFirstPinLocation] placed x y
    set resolve_y [expr {$resolve_y + $y / double($dbu)}]
  }
}
if {![llength $resolve_ports]} {
  error "no res_* ports"
}
set resolve_y [expr {$resolve_y / [llength $resolve_ports]}]

# resolve side
# The restore registers, the live bits, the event register that counts repairs and the logic between them and
# the resolve pins (the record's read multiplexer and the repair decision) stand beside the register files.
set restore_registers [instances_named {u_record.restore* u_lookup.live_* u_regs.counted_events*}]
set from_pins [dict create]
foreach cell [fanout_cells $resolve_ports] {
  dict set from_pins $cell 1
}
set resolve_cells $restore_registers
foreach cell [fanin_cells $restore_registers] {
  if {[dict exists $from_pins $cell]} {
    lappend resolve_cells $cell
  }
}
lassign $resolve_region width height
fence_cells resolve [list $regfile_east [expr {$resolve_y - $height / 2}] \
  [expr {$regfile_east + $width}] [expr {$resolve_y + $height / 2}]] $resolve_cells

# history
# The history buffer, the live history registers and head, the trainer's window registers and the logic that
# feeds only these (rotators and write decode) stand against the first RAM column, level with the band between
# the RAM rows.
set history_registers [instances_named {
  u_history.direction* u_history.path* u_history.history* u_history.head* u_trainer.history_0* u_trainer.path_0*
}]
# The clock gates of the buffer slots and of the live registers stand with them, with their enable decode, so
# that the gated clock nets stay short.
set history_gates [instances_named {u_history.buffer*u_slot_gate* u_history.u_live_gate*}]
set history_cells [concat $history_registers $history_gates]
lassign $history_region width height
set history_y [expr {($ram_south_top + $ram_north_bottom) / 2}]
fence_cells history [list [expr {$ram_west - $width}] [expr {$history_y - $height / 2}] \
  $ram_west [expr {$history_y + $height / 2}]] [concat $history_cells [fanin_cells $history_cells 1]]

