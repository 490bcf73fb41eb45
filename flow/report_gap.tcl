set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
set lefs $::env(REPORT_LEFS)
set libs $::env(REPORT_LIBS)
set period_ps $::env(REPORT_GAP_PERIOD_PS)
set resolve $::env(REPORT_GAP_RESOLVE)
set derived $::env(REPORT_GAP_SDC)
set sdc constraints/bpu_func.sdc

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# inputs
if {![llength $libs]} {
  fail "no libraries given"
}
foreach file [concat $lefs $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {$resolve ni {scaled kept} || ![string is double -strict $period_ps]} {
  fail "resolve budget '$resolve' or period '$period_ps' not understood"
}

# derived constraints: clk and the budgets that follow it take the new period's share, cfg_clk keeps its own
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp -line {^create_clock -name clk -period (\d+) } $text -> base_ps]} {
  fail "$sdc: no clk period found"
}
set share [expr {double($period_ps) / $base_ps}]

# Each pattern must match its count of lines exactly, so that a changed source cannot pass unchanged.
proc rescale {pattern count factor} {
  upvar text text
  set spans [regexp -all -inline -indices -line $pattern $text]
  if {[llength $spans] != 2 * $count} {
    fail "derived constraints: [expr {[llength $spans] / 2}] lines match {$pattern}, $count expected"
  }
  set values {}
  foreach {number line} [lreverse $spans] {
    lassign $number first last
    set value [expr {round([string range $text $first $last] * $factor)}]
    set text [string replace $text $first $last $value]
    lappend values $value
  }
  return [lreverse $values]
}
rescale {^create_clock -name clk -period (\d+) } 1 $share
set budgets [dict create]
dict set budgets input lkp_* [rescale {^set_input_delay \{\*\}\$outside -max (\d+) \[get_ports \{lkp_\*\}\]$} 1 $share]
dict set budgets input res_* [rescale {^set_input_delay \{\*\}\$outside -max (\d+) \[get_ports \{res_\*\}\]$} 1 \
  [expr {$resolve eq "scaled" ? $share : 1}]]
dict set budgets output prd_* [rescale {^set_output_delay \{\*\}\$outside -max (\d+) \[get_ports \{prd_\*\}\]$} 1 $share]
lassign [rescale {^set_(?:input|output)_delay \{\*\}\$outside -max (\d+) \$chain_(?:inputs|outputs)$} 2 $share] \
  chain_input chain_output
dict set budgets input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} $chain_input
dict set budgets output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
  $chain_output
set crossing [lsort -unique [rescale {^set_max_delay (\d+) -ignore_clock_latency -from } 4 $share]]

set channel [open $derived w]
puts $channel "# derived by flow/report_gap.tcl from $sdc: clk at $period_ps ps, resolve budget $resolve, for a study only"
puts -nonewline $channel $text
close $channel

# routed block at SS, mode func, at the new period
# As in the stage report, the LEFs let the SDC procedures of sign-off leave the memories out of the mean clock arrival.
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design bpu
read_spef $spef
set clock_tree_built 1
read_sdc $derived

# the derived budgets as the timer holds them
if {abs([get_property [get_clocks clk] period] - $period_ps) > 0.01} {
  fail "clk period is [get_property [get_clocks clk] period] ps, not $period_ps"
}
set written [file rootname $derived].written.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set held {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{(\S+)\}\]$} $line -> direction value port]} {
    dict lappend held $direction $port $value
  }
}
close $channel
dict for {direction groups} $budgets {
  dict for {pattern expected} $groups {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      fail "no port matches $pattern"
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $held $direction $name]} {
        fail "$name has no -max $direction delay in the derived constraints"
      }
      foreach value [dict get $held $direction $name] {
        if {abs($value - $expected) > 0.01} {
          fail "$name has a -max $direction delay of $value ps, $expected expected"
        }
      }
    }
  }
}

source flow/report_rows.tcl

# the repair chain in its two cycles
set chain [list \
  "repair cycle R: resolve pins to the record read" [list -from [get_ports res_*] -to [data_pins u_record.restore*]] \
  "repair cycle R: resolve pins to the snapshot read address" [list -from [get_ports res_*] \
    -to [memory_inputs $regfiles {raddr_in* ren_in}]] \
  "repair cycle R+1: record read to history, stack and counters" [list -from [get_cells u_record.restore*]] \
  "repair cycle R+1: snapshot read data to the recency stack" [list -from [get_cells $regfiles] \
    -to [data_pins u_recency.*]] \
]
foreach {name spec} $chain {
  foreach {option objects} $spec {
    if {![llength $objects]} {
      fail "$name: $option matches nothing"
    }
  }
}

# cells by threshold flavour, from the kit's name suffix, and by role
set roles {}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc flavour {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return other
}
proc role {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  dict set ::roles $name [find_role $cell]
  return [dict get $::roles $name]
}
proc find_role {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[dict exists $::registers [get_full_name $cell]]} {
    return register
  }
  return logic
}
proc census {} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach cell [get_cells *] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} {
      dict incr counts [flavour $cell]
    }
  }
  return $counts
}

# the cells that drive a path, by their output pins
proc drivers {pins} {
  set found {}
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      dict set found [get_full_name $cell] [flavour $cell]
    }
  }
  return $found
}
proc mix {cells} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach flavour [dict values $cells] {
    dict incr counts $flavour
  }
  return [dict values $counts]
}

# worst path over all path groups, with the flavours of the cells on its data and clock paths, read before the
# next search frees it
proc worst {spec} {
  set best {}
  foreach path_end [find_timing_paths -path_delay max {*}$spec -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {[llength $best] && $slack >= [lindex $best 0]} {
      continue
    }
    set path [$path_end path]
    set clock_pins [lrange [[$path start_path] pins] 1 end]
    set data [drivers [lrange [$path pins] 0 end-[llength $clock_pins]]]
    set clock [drivers $clock_pins]
    set capture [$path_end target_clk_path]
    if {$capture ni {NULL {}}} {
      set clock [dict merge $clock [drivers [$capture pins]]]
    }
    set best [list [format %.1f $slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] \
      [mix $data] [mix $clock]]
  }
  return $best
}
proc table {out kind items} {
  foreach {name spec} $items {
    set result [worst $spec]
    if {![llength $result]} {
      fail "$name: no timed path"
    }
    puts $out [join [concat $kind [list $name] $result] \t]
  }
}

# failing endpoints, and the worst of them whose path does not start at a resolve pin
proc failures {out label} {
  set count 0
  set resolve 0
  set other {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
    incr count
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string match res_* $start]} {
      incr resolve
    } elseif {![llength $other] || [$path_end slack] < [lindex $other 0]} {
      set other [list [$path_end slack] $start [get_full_name [$path_end pin]]]
    }
  }
  set worst [expr {[llength $other] ? [format %.1f [expr {[lindex $other 0] * 1e12}]] : "none"}]
  puts $out [join [list failing $label $count $resolve $worst {*}[lrange $other 1 2]] \t]
}

set out [open $::env(REPORT_OUT) w]
puts $out [join [list budgets $period_ps [dict get $budgets input lkp_*] [dict get $budgets input res_*] \
  [dict get $budgets output prd_*] $chain_input [join $crossing /]] \t]
puts $out [join [list inputs $derived $netlist $spef] \t]
table $out row $rows
table $out chain $chain
table $out block [list "whole block" {}]
failures $out before
puts $out [join [concat flavours before [dict values [census]]] \t]
set masters {}
foreach cell [get_cells *] {
  dict incr masters [get_property $cell ref_name]
}
dict for {master count} $masters {
  puts $out [join [list master $master $count] \t]
}

# Vt policy, estimated on the same placement and wires, since the flavours share their footprints: the cells on
# the worst path to every failing endpoint change flavour, logic first, then registers, each step for up to 20
# rounds or until no failing path holds a cell that it can change. The whole clock tree follows, on top.
set swaps [open $::env(REPORT_SWAPS) w]
set slvt_cap [expr {int(0.32 * [tcl::mathop::+ {*}[lrange [dict values [census]] 0 2]])}]
proc failing {wanted} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    if {$wanted eq "register"} {
      lappend pins [$path_end pin]
    }
    foreach pin $pins {
      if {![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
        if {[role $cell] eq $wanted} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  return [dict values $cells]
}
proc change {cells from to step} {
  set count 0
  set slvt [dict get [census] SLVT]
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> function]} {
      continue
    }
    if {$to eq "SL" && $slvt >= $::slvt_cap} {
      puts $::out [join [list note "$step stopped at the SLVT share of 32%"] \t]
      break
    }
    set target [get_lib_cells -quiet */${function}_ASAP7_75t_$to]
    if {![llength $target]} {
      continue
    }
    replace_cell $cell [lindex $target 0]
    if {$to eq "SL"} {
      incr slvt
    }
    puts $::swaps [join [list [get_full_name $cell] $master [get_name [lindex $target 0]] $step] \t]
    incr count
  }
  return $count
}
foreach {step kind from to} {
  "logic to LVT" logic R L
  "logic to SLVT" logic L SL
  "registers to LVT" register R L
  "registers to SLVT" register L SL
} {
  set changed 0
  for {set round 0} {$round < 20} {incr round} {
    set count [change [failing $kind] $from $to $step]
    if {!$count} {
      break
    }
    incr changed $count
  }
  if {$count} {
    puts $out [join [list note "$step still changing cells after $round rounds"] \t]
  }
  puts $out [join [list step $step $changed] \t]
}
table $out policy $rows
table $out policy-chain $chain
table $out policy-block [list "whole block" {}]
failures $out policy
puts $out [join [concat flavours policy [dict values [census]]] \t]

set tree {}
foreach cell [get_cells *] {
  if {[role $cell] eq "clock"} {
    lappend tree $cell
  }
}
puts $out [join [list step "clock tree to LVT" [change $tree R L "clock tree to LVT"]] \t]
table $out tree $rows
table $out tree-chain $chain
table $out tree-block [list "whole block" {}]
failures $out tree
close $swaps
close $out
