set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

source flow/spare_groups.tcl

# rows by height, each level with its stretches, and what is taken: fixed cells, macros with their halos and
# the placement regions
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set level_heights [lsort -integer [dict keys $levels]]
set row_height [expr {[lindex $level_heights 1] - [lindex $level_heights 0]}]
set blocked {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set halo [expr {round($ram_halo * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# taken stretches by row height
proc block_box {box} {
  lassign $box x0 y0 x1 y1
  foreach row_y $::level_heights {
    if {$row_y < $y1 && $row_y + $::row_height > $y0} {
      dict lappend ::taken $row_y [list $x0 $x1]
    }
  }
}

proc taken_at {row_y x0 x1} {
  if {![dict exists $::taken $row_y]} {
    return 0
  }
  foreach stretch [dict get $::taken $row_y] {
    if {$x0 < [lindex $stretch 1] && $x1 > [lindex $stretch 0]} {
      return 1
    }
  }
  return 0
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

set taken [dict create]
foreach box [concat $blocked $macro_boxes $region_boxes] {
  block_box $box
}

# A point inside a region moves out past its nearest edge, by half a cluster.
proc outside_regions {x y} {
  set step [expr {$::spare_line_width / 2.0 + 1.0}]
  foreach box $::region_boxes {
    lassign [lmap value $box { expr {$value / double($::dbu)} }] x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set moves [list [list [expr {$x0 - $step}] $y [expr {$x - $x0}]] [list [expr {$x1 + $step}] $y [expr {$x1 - $x}]] \
      [list $x [expr {$y0 - $step}] [expr {$y - $y0}]] [list $x [expr {$y1 + $step}] [expr {$y1 - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  list $x $y
}

# standard-cell area: a point counts where a row runs under it, clear of macros and their halos
proc in_cell_area {x y} {
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  if {[overlaps $px $py [expr {$px + 1}] [expr {$py + 1}] $::macro_boxes]} {
    return 0
  }
  set level [expr {($py - [lindex $::level_heights 0]) / $::row_height}]
  if {$level < 0 || $level >= [llength $::level_heights]} {
    return 0
  }
  foreach stretch [dict get $::levels [lindex $::level_heights $level]] {
    if {$px >= [lindex $stretch 0] && $px < [lindex $stretch 1]} {
      return 1
    }
  }
  return 0
}

# cells of one cluster in lines of at most spare_line_width, the widest first
proc cluster_lines {kinds} {
  set cells {}
  foreach {kind master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master [[spare_master $master] getWidth]]
    }
  }
  lappend cells [list tielo [lindex $::tie_low 0] [[spare_master [lindex $::tie_low 0]] getWidth]]
  set limit [expr {round($::spare_line_width * $::dbu)}]
  set lines {}
  set line {}
  set width 0
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    if {$width + [lindex $cell 2] > $limit && [llength $line]} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $cell
    incr width [lindex $cell 2]
  }
  lappend lines $line
  return $lines
}

# offsets in sites and rows within spare_search of the point, nearest first
set search_offsets {}
set row_reach [expr {int($spare_search / ($row_height / double($dbu)))}]
set site_reach [expr {int($spare_search / $site_width)}]
for {set row_step -$row_reach} {$row_step <= $row_reach} {incr row_step} {
  for {set shift -$site_reach} {$shift <= $site_reach} {incr shift 2} {
    set distance [expr {hypot($shift * $site_width, $row_step * $row_height / double($dbu))}]
    if {$distance <= $spare_search} {
      lappend search_offsets [list $shift $row_step $distance]
    }
  }
}
set search_offsets [lsort -real -index 2 $search_offsets]

# first free stretch for the lines of a cluster, in consecutive rows near the point, searched outwards
proc find_sites {x y lines} {
  set site [expr {round($::site_width * $::dbu)}]
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  set widths [lmap line $lines { tcl::mathop::+ {*}[lmap cell $line { lindex $cell 2 }] }]
  set span [tcl::mathfunc::max {*}$widths]
  set nearest [expr {max(0, min([llength $::level_heights] - 1, ($py - [lindex $::level_heights 0]) / $::row_height))}]
  foreach offset $::search_offsets {
    lassign $offset shift row_step
    set first [expr {$nearest + $row_step}]
    set x0 [expr {$px - $span / 2 + $shift * $site}]
    set placed {}
    for {set line_index 0} {$line_index < [llength $widths]} {incr line_index} {
      set width [lindex $widths $line_index]
      set level [expr {$first + $line_index}]
      if {$first < 0 || $level >= [llength $::level_heights]} {
        break
      }
      set row_y [lindex $::level_heights $level]
      foreach stretch [dict get $::levels $row_y] {
        lassign $stretch row_x0 row_x1 orient
        set start [expr {$row_x0 + (($x0 - $row_x0) / $site) * $site}]
        if {$start >= $row_x0 && $start + $width <= $row_x1 \
            && ![taken_at $row_y $start [expr {$start + $width}]]} {
          lappend placed [list $start $row_y $orient $width]
          break
        }
      }
      if {[llength $placed] <= $line_index} {
        break
      }
    }
    if {[llength $placed] == [llength $widths]} {
      return $placed
    }
  }
  error [format "spares: no room for a cluster near (%.2f, %.2f)" $x $y]
}

# one cluster: cells at fixed sites, every input on the cluster's tie cell, outputs open, the flip-flop on clk
# and on the scan enable; the chains take it in later
set spare_count 0
set spare_clusters {}
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

proc add_cluster {name x y kinds role} {
  lassign [outside_regions $x $y] x y
  set lines [cluster_lines $kinds]
  set sites [find_sites $x $y $lines]
  set low [odb::dbNet_create $::block spare_${name}_low]
  set cells 0
  $low setSigType SIGNAL
  set gates {}
  set sum_x 0.0
  set sum_y 0.0
  foreach line $lines site $sites {
    lassign $site start row_y orient
    foreach cell $line {
      lassign $cell kind master width
      set inst [odb::dbInst_create $::block [spare_master $master] spare_${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $start $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::taken $row_y [list $start [expr {$start + $width}]]
      set sum_x [expr {$sum_x + ($start + $width / 2.0) / $::dbu}]
      set sum_y [expr {$sum_y + ($row_y + $::row_height / 2.0) / $::dbu}]
      incr start $width
      incr ::spare_count
      incr cells
      if {$kind eq "tielo"} {
        [$inst findITerm [lindex $::tie_low 1]] connect $low
        lappend gates $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        switch -- $pin {
          CLK { $iterm connect $::clock_net }
          SE { $iterm connect $::enable_net }
          SI { }
          default { $iterm connect $low }
        }
      }
      if {[is_flop $inst]} {
        set output [odb::dbNet_create $::block spare_${name}_${kind}_chain]
        $output setSigType SIGNAL
        [$inst findITerm QN] connect $output
      } else {
        lappend gates $inst
      }
    }
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  set centre [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  lappend ::spare_clusters [list $name {*}$centre $role]
  return $centre
}

# full clusters on a grid over the standard-cell area
lassign [lmap value [[$block getCoreArea] ll] { expr {$value / double($dbu)} }] core_x0 core_y0
lassign [lmap value [[$block getCoreArea] ur] { expr {$value / double($dbu)} }] core_x1 core_y1
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set cluster_index 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    lassign [outside_regions $x $y] x y
    if {[in_cell_area $x $y]} {
      add_cluster [format c%02d $cluster_index] $x $y $spare_kinds grid
      incr cluster_index
    }
  }
}

# middle of the registers' extent
proc middle {registers} {
  set xs [lsort -real [lmap inst $registers { lindex [centre $inst] 0 }]]
  set ys [lsort -real [lmap inst $registers { lindex [centre $inst] 1 }]]
  list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
}

proc distance_to {inst point} {
  lassign [centre $inst] x y
  expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}
}

# A group wider than one cluster's reach is split by location, one part more at a time, until every register
# lies within reach of its part's middle. The first seed is the group's middle, each further one the register
# farthest from the seeds, and each seed then moves to the middle of its part until the parts settle.
proc split_group {registers reach} {
  for {set count 1} {$count <= [llength $registers]} {incr count} {
    set seeds [list [middle $registers]]
    while {[llength $seeds] < $count} {
      set far ""
      foreach inst $registers {
        set nearest [tcl::mathfunc::min {*}[lmap seed $seeds { distance_to $inst $seed }]]
        if {$far eq "" || $nearest > $far_distance} {
          set far $inst
          set far_distance $nearest
        }
      }
      lappend seeds [centre $far]
    }
    for {set pass 0} {$pass < 50} {incr pass} {
      set parts [dict create]
      foreach inst $registers {
        set distances [lmap seed $seeds { distance_to $inst $seed }]
        dict lappend parts [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] $inst
      }
      set settled [lmap index [lsort -integer [dict keys $parts]] { middle [dict get $parts $index] }]
      if {$settled eq $seeds} {
        break
      }
      set seeds $settled
    }
    set fits 1
    foreach part [dict values $parts] {
      set point [middle $part]
      foreach inst $part {
        if {[distance_to $inst $point] > $reach} {
          set fits 0
        }
      }
    }
    if {$fits} {
      return [dict values $parts]
    }
  }
}

# doubled clusters at the interface registers
# Registers that a placed cluster still leaves beyond reach, because it found room only some way from its
# point, are split again and get clusters of their own.
set interface_reach [expr {$spare_reach - $spare_reach_margin}]
dict for {group registers} $interface_groups {
  set own {}
  set left $registers
  while {[llength $left]} {
    foreach part [split_group $left $interface_reach] {
      lassign [middle $part] x y
      lappend own [add_cluster [format c%02d $cluster_index] $x $y $spare_interface_kinds $group]
      incr cluster_index
    }
    set beyond {}
    foreach inst $left {
      if {[tcl::mathfunc::min {*}[lmap point $own { distance_to $inst $point }]] > $interface_reach} {
        lappend beyond $inst
      }
    }
    if {[llength $beyond] == [llength $left]} {
      error "spares: no doubled cluster of $group within reach of [llength $beyond] of its registers"
    }
    set left $beyond
  }
  puts "spares: $group, [llength $registers] registers, [llength $own] doubled [expr {[llength $own] == 1 ? "cluster" : "clusters"}]"
}

# more full clusters where a functional cell is still further than spare_reach from one
proc uncovered_cell {} {
  set reach [expr {$::spare_reach - $::spare_reach_margin}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock] || [string match spare_* [$inst getName]]
        || [dict exists $::unreachable $inst]} {
      continue
    }
    lassign [centre $inst] x y
    if {![in_cell_area $x $y]} {
      continue
    }
    set covered 0
    foreach cluster $::spare_clusters {
      if {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return [list $inst $x $y]
    }
  }
  return {}
}

# A cell with no room for a cluster within reach, such as one in the strip beside a register file, is left
# to the clusters around it and named.
set unreachable [dict create]
while {[llength [set point [uncovered_cell]]]} {
  lassign $point inst x y
  lassign [add_cluster [format c%02d $cluster_index] $x $y $spare_kinds reach] cluster_x cluster_y
  incr cluster_index
  if {hypot($cluster_x - $x, $cluster_y - $y) > $spare_reach - $spare_reach_margin} {
    dict set unreachable $inst 1
    puts [format "spares: no cluster within reach of %s at (%.2f, %.2f)" [$inst getName] $x $y]
  }
}

# spare table for the reports and the spare check
set table [open $build_dir/reports/spares.tsv w]
puts $table "cluster\trole\tx\ty"
foreach cluster $spare_clusters {
  lassign $cluster name x y role
  puts $table [format "%s\t%s\t%.2f\t%.2f" $name $role $x $y]
}
close $table
puts "spares: [llength $spare_clusters] clusters, $spare_count cells"
