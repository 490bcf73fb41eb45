lassign $argv scaled kept
set leakage_libs $::env(REPORT_LEAKAGE_LIBS)

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

# one timer session for each resolve budget
proc load {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set records {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind in {row chain block policy policy-chain policy-block tree tree-chain tree-block}} {
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 2]]} {
        fail "$file: line not understood: $line"
      }
      dict lappend records $kind [lrange $fields 1 end]
    } elseif {$kind in {budgets inputs flavours step master note failing}} {
      dict lappend records $kind [lrange $fields 1 end]
    } else {
      fail "$file: line not understood: $line"
    }
  }
  close $channel
  foreach kind {budgets inputs row chain block flavours step policy tree master failing} {
    if {![dict exists $records $kind]} {
      fail "$file: no $kind lines"
    }
  }
  return $records
}
set cases [dict create scaled [load $scaled] kept [load $kept]]
foreach kind {row chain block policy policy-chain policy-block tree tree-chain tree-block} {
  set names {}
  foreach case {scaled kept} {
    lappend names [lmap record [dict get $cases $case $kind] { lindex $record 0 }]
  }
  if {[lindex $names 0] ne [lindex $names 1]} {
    fail "the two sessions give different $kind rows"
  }
}

# leakage of each cell at the corner of the power figure, from the Liberty state-independent value
set leakage {}
foreach lib $leakage_libs {
  if {![file readable $lib]} {
    fail "missing $lib"
  }
  set text [exec sh -c "zcat -f '$lib' | grep -E '^\\s*(cell \\(|leakage_power \\(|leakage_power_unit|when|value|related_pg_pin)'"]
  if {![regexp {leakage_power_unit : "1pW"} $text]} {
    fail "$lib: leakage unit is not 1pW"
  }
  set cell ""
  set group 0
  foreach line [split $text \n] {
    if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
      set group 0
    } elseif {[regexp {^\s*leakage_power \(} $line]} {
      set group 1
      set value ""
    } elseif {$group && [regexp {^\s*when} $line]} {
      set group 0
    } elseif {$group && [regexp {^\s*value : ([-0-9.eE]+)} $line -> value]} {
    } elseif {$group && [regexp {^\s*related_pg_pin : "?(\w+)} $line -> supply]} {
      if {$supply eq "VDD"} {
        dict set leakage $cell $value
      }
      set group 0
    }
  }
}
proc picowatts {master} {
  if {![dict exists $::leakage $master] || [dict get $::leakage $master] <= 0} {
    fail "no leakage for $master"
  }
  dict get $::leakage $master
}
proc microwatts {masters} {
  set sum 0.0
  dict for {master count} $masters {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      set sum [expr {$sum + $count * [picowatts $master]}]
    }
  }
  expr {$sum / 1e6}
}
proc swapped {file steps} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set sum 0.0
  set cells {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    lassign [split $line \t] cell from to step
    if {$step in $steps} {
      set sum [expr {$sum + [picowatts $to] - [picowatts $from]}]
      dict set cells $cell 1
    }
  }
  close $channel
  list [dict size $cells] [expr {$sum / 1e6}]
}

# figures
lassign [lindex [dict get $cases scaled budgets] 0] period lookup resolve_scaled prediction scan crossing
lassign [lindex [dict get $cases kept budgets] 0] - - resolve_kept
lassign [lindex [dict get $cases scaled inputs] 0] derived netlist spef
proc slack {case kind index} {
  lindex [dict get $::cases $case $kind] $index 1
}
proc mixes {record} {
  lassign $record name slack start end data clock
  format "%-11s %-9s" [join $data /] [join $clock /]
}

puts "Gap of each risk and stage at a clk period of $period ps: worst setup at SS in mode func"
puts "netlist $netlist, parasitics $spef"
puts "constraints derived from constraints/bpu_func.sdc ([file dirname $derived]/gap_*.sdc): lookup $lookup ps,"
puts "prediction $prediction ps, clk scan ports $scan ps, maximum delays $crossing ps, cfg_clk budgets unchanged;"
puts "resolve inputs at $resolve_scaled ps (the period's share) or $resolve_kept ps (kept)"
puts "cells by flavour RVT/LVT/SLVT/other: data path from the launch register to the capture pin, clock path"
puts "from the clk pin to both registers (an input port's launch counts from its reference register and is not listed)"
puts ""
puts [format "%-62s %8s %8s  %-11s %-9s  %s" "risk or stage" "res $resolve_scaled" "res $resolve_kept" data clock \
  "worst path (resolve $resolve_scaled ps, then $resolve_kept ps where it differs)"]
foreach kind {row chain block} title {{} {repair chain, both cycles fixed by the specification} {}} {
  if {$title ne ""} {
    puts ""
    puts $title
  }
  foreach record [dict get $cases scaled $kind] other [dict get $cases kept $kind] {
    lassign $record name slack start end
    set name [expr {$kind eq "block" ? "block worst" : $name}]
    puts [format "%-62s %+8.1f %+8.1f  %s  %s -> %s" $name $slack [lindex $other 1] [mixes $record] $start $end]
    if {[lrange $record 2 3] ne [lrange $other 2 3]} {
      puts [format "%-62s %8s %8s  %s  %s -> %s" "" "" "" [mixes $other] [lindex $other 2] [lindex $other 3]]
    }
  }
}

puts ""
puts "Vt policy, estimated on the same placement and wires: the cells on the worst path to every failing endpoint"
puts "change flavour, logic first, then registers, each step for up to 20 rounds or until no failing path holds a"
puts "cell that it can change; then the whole clock tree to LVT, on top. A cell moved twice counts in both steps."
puts ""
puts [format "%-62s %8s %8s" "cells changed" "res $resolve_scaled" "res $resolve_kept"]
foreach record [dict get $cases scaled step] other [dict get $cases kept step] {
  puts [format "%-62s %8d %8d" [lindex $record 0] [lindex $record 1] [lindex $other 1]]
}
foreach case {scaled kept} {
  foreach note [expr {[dict exists $cases $case note] ? [dict get $cases $case note] : {}}] {
    puts "note, resolve [set resolve_$case] ps: [lindex $note 0]"
  }
}
puts ""
puts [format "%-62s %8s %8s %8s %8s" "slack after the policy" "res $resolve_scaled" "res $resolve_kept" "+tree" "+tree"]
foreach kinds {{policy tree} {policy-chain tree-chain} {policy-block tree-block}} {
  lassign $kinds policy tree
  foreach record [dict get $cases scaled $policy] other [dict get $cases kept $policy] \
    tree_scaled [dict get $cases scaled $tree] tree_kept [dict get $cases kept $tree] {
    set name [expr {$policy eq "policy-block" ? "block worst" : [lindex $record 0]}]
    puts [format "%-62s %+8.1f %+8.1f %+8.1f %+8.1f" $name [lindex $record 1] [lindex $other 1] \
      [lindex $tree_scaled 1] [lindex $tree_kept 1]]
  }
}

puts ""
puts "failing endpoints: all, those whose worst path starts at a resolve pin, and the worst of the others"
foreach case {scaled kept} {
  foreach record [dict get $cases $case failing] {
    lassign $record when count resolve slack start end
    set worst [expr {$slack eq "none" ? "none" : "$slack ps, $start -> $end"}]
    puts [format "  %-28s %6d %6d  %s" "resolve [set resolve_$case] ps, $when" $count $resolve $worst]
  }
}

puts ""
puts "cells by flavour, RVT LVT SLVT (macros aside), and SLVT share"
foreach case {scaled kept} {
  foreach record [dict get $cases $case flavours] {
    lassign $record when rvt lvt slvt
    puts [format "  %-28s %6d %6d %6d  %5.2f%%" "resolve [set resolve_$case] ps, $when" $rvt $lvt $slvt \
      [expr {100.0 * $slvt / ($rvt + $lvt + $slvt)}]]
  }
}

set masters {}
foreach record [dict get $cases scaled master] {
  dict set masters {*}$record
}
puts ""
puts "leakage of the standard cells at TT from their Liberty state-independent values, an estimate;"
puts "the netlist as it stands: [format %.2f [microwatts $masters]] uW"
foreach case {scaled kept} {
  set swaps [file rootname [set $case]]_swaps.txt
  lassign [swapped $swaps {{logic to LVT} {logic to SLVT} {registers to LVT} {registers to SLVT}}] cells policy
  lassign [swapped $swaps {{clock tree to LVT}}] tree_cells tree
  puts [format "  resolve %s ps: policy %+.2f uW for %d cells, clock tree to LVT a further %+.2f uW for %d cells" \
    [set resolve_$case] $policy $cells $tree $tree_cells]
}
