read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [glob $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(SOURCES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Feed points stand for the bumps, 21.6 um apart across the block: on every other M9 strap of a net,
# at a quarter and three quarters of its height.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
      }
    }
  }
  set points {}
  set index 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 height
    if {$index % 2 == 0} {
      foreach share {0.25 0.75} {
        lappend points [format {  ["M9", %.3f, %.3f]} $x [expr {$y0 + $share * $height}]]
      }
    }
    incr index
  }
  puts "sources.$net = \[\n[join $points ",\n"]\n\]"
}
