lassign $argv netlist limit_pct
if {$netlist eq "" || $limit_pct eq ""} {
  puts "usage: tclsh checks/vt_share.tcl NETLIST LIMIT_PCT"
  exit 2
}
set macros {fakeram_256x64 fakeregfile_64x64}

set channel [open $netlist]
set text [read $channel]
close $channel

# Every statement is read. One that is neither a declaration nor an instance of a known cell stops the check,
# so that a netlist of another form can never pass with a low count.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macro_count 0
set unknown {}
set text [regsub -all {/\*.*?\*/} [regsub -all {//[^\n]*} $text {}] {}]
foreach statement [split $text {;}] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set keyword [lindex [regexp -inline {^\S+} $statement] 0]
  if {$keyword in {module input output inout wire assign endmodule}} {
    continue
  }
  if {$keyword in $macros} {
    incr macro_count
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $keyword -> function vt]} {
    lappend unknown $keyword
    continue
  }

  # fill, decap and tap cells carry no logic
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $function]} {
    incr physical
    continue
  }
  dict incr counts $vt
}
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] statements are neither declarations nor known cells, such as [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL no standard cells found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d cells (RVT %d, LVT %d, SLVT %d), %d fill, decap and tap cells and %d macros left out" \
  $netlist $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical $macro_count]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT share %.2f%% is over %s%%" $share $limit_pct]
  exit 1
}
puts [format "PASS SLVT share %.2f%% is within %s%%" $share $limit_pct]
exit 0
