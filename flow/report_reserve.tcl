proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc slack_value {value} {
  expr {$value eq "none" || [regexp {^-?[0-9]+\.[0-9]$} $value]}
}

proc shown {value} {
  if {$value eq "none"} {
    return none
  }
  format %+.1f $value
}

# rows of one corner of the stage report: a header, stage and unit rows, the endpoint total and an end line
proc read_rows {file corner check} {
  if {![file readable $file]} {
    fail "no rows $file from the stage report at $corner"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [split [lindex $lines 0] \t]
  if {[llength $header] != 6 || [lrange $header 0 2] ne [list corner $corner $check]
      || ![string is integer -strict [lindex $header 3]]} {
    fail "$file does not begin with the $check rows of corner $corner"
  }
  if {[lindex $lines end] ne "end"} {
    fail "$file stops before its end line"
  }
  set stages {}
  set units {}
  set total ""
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      stage {
        if {[llength $fields] != 5 || ![slack_value [lindex $fields 2]]} {
          fail "unparsed stage row in $file: $line"
        }
        lappend stages [lindex $fields 1] [lrange $fields 2 end]
      }
      unit {
        if {[llength $fields] != 9 || ![string is integer -strict [lindex $fields 2]]
            || ![slack_value [lindex $fields 3]] || ![slack_value [lindex $fields 6]] || ![slack_value [lindex $fields 7]]} {
          fail "unparsed unit row in $file: $line"
        }
        lappend units [lindex $fields 1] [lrange $fields 2 end]
      }
      total {
        if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 1]]} {
          fail "unparsed total in $file: $line"
        }
        set total [lindex $fields 1]
      }
      default {
        fail "unparsed line in $file: $line"
      }
    }
  }
  if {![llength $stages] || ![llength $units] || $total eq ""} {
    fail "$file lacks its stage rows, unit rows or total"
  }
  set sum 0
  foreach {name fields} $units {
    incr sum [lindex $fields 0]
  }
  if {$sum != $total} {
    fail "the unit rows of $file hold $sum endpoints, not its total of $total"
  }
  dict create period [lindex $header 3] netlist [lindex $header 4] spef [lindex $header 5] \
    stages $stages units $units total $total
}

if {[llength $argv] != 3} {
  fail "expected the setup rows, the hold rows and the table to write"
}
lassign $argv setup_file hold_file table_file
set setup [read_rows $setup_file SS setup]
set hold [read_rows $hold_file FF hold]

# both corners timed the same layout at the same period, row for row
foreach key {period netlist} {
  if {[dict get $setup $key] ne [dict get $hold $key]} {
    fail "the corners differ in their $key: [dict get $setup $key] and [dict get $hold $key]"
  }
}
foreach {key kind} {stages stage units unit} {
  set setup_names [dict keys [dict get $setup $key]]
  set hold_names [dict keys [dict get $hold $key]]
  foreach name $setup_names {
    if {$name ni $hold_names} {
      fail "$kind '$name' has no row at FF"
    }
  }
  foreach name $hold_names {
    if {$name ni $setup_names} {
      fail "$kind '$name' has no row at SS"
    }
  }
}

set out [open $table_file w]
puts $out "reserve for a metal-only change: setup at SS and hold at FF, mode func, clk period [dict get $setup period] ps"
puts $out "layout [dict get $setup netlist], parasitics [dict get $setup spef] and [dict get $hold spef]"
puts $out ""
puts $out [format "%-62s %8s %8s  %s" "risk or stage" "setup ps" "hold ps" "worst setup endpoint / worst hold endpoint"]
dict for {name fields} [dict get $setup stages] {
  lassign $fields setup_slack setup_start setup_end
  lassign [dict get $hold stages $name] hold_slack hold_start hold_end
  puts $out [format "%-62s %8s %8s  %s / %s" $name [shown $setup_slack] [shown $hold_slack] \
    [expr {$setup_end eq "" ? "-" : $setup_end}] [expr {$hold_end eq "" ? "-" : $hold_end}]]
}

puts $out ""
puts $out "Each unit row gives the worst slack over the unit's endpoints (all, and those that are no scan input)"
puts $out "and, under thru, over every data pin of its cells."
puts $out ""
puts $out [format "%-28s %11s %8s %8s %8s %8s %8s %8s  %s" unit endpoints setup "no SI" thru hold "no SI" thru \
  "worst setup endpoint / worst hold endpoint"]
dict for {name fields} [dict get $setup units] {
  lassign $fields setup_count setup_slack setup_start setup_end setup_data setup_through
  lassign [dict get $hold units $name] hold_count hold_slack hold_start hold_end hold_data hold_through
  puts $out [format "%-28s %11s %8s %8s %8s %8s %8s %8s  %s / %s" $name $setup_count/$hold_count \
    [shown $setup_slack] [shown $setup_data] [shown $setup_through] [shown $hold_slack] [shown $hold_data] [shown $hold_through] \
    [expr {$setup_end eq "" ? "-" : $setup_end}] [expr {$hold_end eq "" ? "-" : $hold_end}]]
}
puts $out [format "%-28s %11s" total [dict get $setup total]/[dict get $hold total]]
close $out
