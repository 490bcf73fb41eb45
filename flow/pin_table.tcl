read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [glob $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(PIN_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# edge of a pin box, and its place along that edge
proc edge_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return [list $edge [expr {$edge in {west east} ? $y : $x}]]
}

# signal pins grouped into buses: edge, layer, bits and range along the edge
set groups [dict create]
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set base [regsub {\[\d+\]$} $name ""]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "port $name has [llength $pins] pins; one pin of one shape is expected"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [edge_of $box] edge place
  set layer [[$box getTechLayer] getName]
  set key [list $base $edge $layer]
  if {![dict exists $groups $key]} {
    lappend order $key
    dict set groups $key [list 0 $place $place]
  }
  lassign [dict get $groups $key] bits low high
  dict set groups $key [list [incr bits] [expr {min($low, $place)}] [expr {max($high, $place)}]]
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Port"
puts "     - Bits"
puts "     - Edge"
puts "     - Layer"
puts "     - Position along the edge (um)"
set rank {west 0 north 1 east 2 south 3}
foreach key [lsort -command {apply {{a b} {
  global groups rank
  set by_edge [expr {[dict get $rank [lindex $a 1]] - [dict get $rank [lindex $b 1]]}]
  if {$by_edge != 0} {
    return $by_edge
  }
  return [expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}]
}}} $order] {
  lassign $key base edge layer
  lassign [dict get $groups $key] bits low high
  set span [microns $low]
  if {$bits > 1} {
    append span " to [microns $high]"
  }
  puts "   * - ``$base``"
  puts "     - $bits"
  puts "     - [string totitle $edge]"
  puts "     - $layer"
  puts "     - $span"
}

# buses spread along their edge, bit by bit
puts ""
foreach bterm [$block getBTerms] {
  set base [regsub {\[\d+\]$} [$bterm getName] ""]
  if {[$bterm getSigType] ni {POWER GROUND} && [string match {*\[*} [$bterm getName]]} {
    dict lappend places $base [list [$bterm getName] [lindex [edge_of [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] 1]]
  }
}
dict for {base bits} $places {
  set positions [lsort -integer [lmap bit $bits { lindex $bit 1 }]]
  set low [lindex $positions 0]
  set high [lindex $positions end]
  if {[llength $bits] > 1 && ($high - $low) / ([llength $bits] - 1) > 5 * $dbu} {
    set sorted [lsort -dictionary -index 0 $bits]
    puts "$base by bit: [join [lmap bit $sorted { format "%s %s" [lindex $bit 0] [microns [lindex $bit 1]] }] {, }]"
  }
}

# supply pins: the straps of each net
puts ""
foreach net {VDD VSS} {
  set straps {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box yMin] [$box yMax] \
        [[$box getTechLayer] getName]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set xs [lmap strap $straps { microns [lindex $strap 0] }]
  set widths [lsort -unique [lmap strap $straps { microns [lindex $strap 1] }]]
  set layers [lsort -unique [lmap strap $straps { lindex $strap 4 }]]
  set spans [lsort -unique [lmap strap $straps { list [microns [lindex $strap 2]] [microns [lindex $strap 3]] }]]
  puts "$net: [llength $straps] straps on $layers, width $widths um, y $spans um, x $xs"
}
