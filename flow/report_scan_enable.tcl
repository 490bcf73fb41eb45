set corner $::env(REPORT_CORNER)
set netlist $::env(REPORT_NETLIST)
set spef $::env(REPORT_SPEF)
set libs $::env(REPORT_LIBS)
set sdc constraints/bpu_capture.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set sdc $::env(REPORT_SDC)
}
set out [open $::env(REPORT_OUT) w]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# inputs
if {![llength $libs]} {
  fail "no libraries given"
}
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# final layout in mode capture
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design bpu
read_spef $spef
set clock_tree_built 1
read_sdc $sdc

# worst slack of each endpoint kind
set kinds {{scan flop select} {clock gate test enable} {scan output}}
puts $out "[file tail $sdc], corner $corner, parasitics $spef"
puts $out [format "%-24s %9s %11s %11s  %s" kind endpoints "setup (ps)" "hold (ps)" "worst hold endpoint"]
set worst [dict create]
set reached [dict create]
foreach delay {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -endpoint_path_count 1 -group_path_count 100000]
  if {![llength $paths]} {
    fail "no timed path from scan_en ($delay)"
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set kind {scan output}
      if {![string match scan_out* $name]} {
        fail "scan_en reaches output $name"
      }
    } else {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      if {[string match SDF* $ref] && $lib_pin eq "SE"} {
        set kind {scan flop select}
      } elseif {[string match ICG* $ref] && $lib_pin eq "SE"} {
        set kind {clock gate test enable}
      } else {
        fail "scan_en reaches $name, a pin of no known kind"
      }
    }
    set slack [get_property $path slack]
    dict set reached "$kind $delay" $name 1
    if {![dict exists $worst "$kind $delay"] || $slack < [lindex [dict get $worst "$kind $delay"] 0]} {
      dict set worst "$kind $delay" [list $slack $name]
    }
  }
}
foreach kind $kinds {
  foreach delay {max min} {
    if {![dict exists $worst "$kind $delay"]} {
      fail "no timed path from scan_en to a $kind ($delay)"
    }
  }
  set count [dict size [dict get $reached "$kind max"]]
  if {$count != [dict size [dict get $reached "$kind min"]]} {
    fail "$kind: $count endpoints timed for setup, [dict size [dict get $reached "$kind min"]] for hold"
  }
  lassign [dict get $worst "$kind max"] setup
  lassign [dict get $worst "$kind min"] hold endpoint
  puts $out [format "%-24s %9d %11.1f %11.1f  %s" $kind $count $setup $hold $endpoint]
}

# the worst paths in full
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -fields {fanout cap slew} > [file rootname $::env(REPORT_OUT)].hold.rpt
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -fields {fanout cap slew} > [file rootname $::env(REPORT_OUT)].setup.rpt
close $out
