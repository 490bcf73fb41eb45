source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# net blocks of a DEF's NETS section, by name
proc def_nets {file} {
  set channel [open $file]
  set nets [dict create]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS [0-9]+ ;} $line]} {
        set inside 1
      }
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {$name eq ""} {
      if {![regexp {^    - (\S+) } $line -> name]} {
        error "change: cannot read '$line' in the nets of $file"
      }
      set text $line
    } else {
      append text \n $line
    }
    if {[string index $line end] eq ";"} {
      dict set nets $name $text
      set name ""
    }
  }
  close $channel
  if {!$inside || $name ne ""} {
    error "change: no complete NETS section in $file"
  }
  return $nets
}

proc pins_of {text} {
  lsort [regexp -all -inline {\( \S+ \S+ \)} [lindex [split $text +] 0]]
}

# nets of the change
set change_nets [dict create]
set channel [open $build_dir/reports/change_nets.txt]
while {[gets $channel line] >= 0} {
  dict set change_nets [lindex $line 1] [lindex $line 0]
}
close $channel

# The changed layout is the DEF of the change with the routed nets of the change spliced in. Every other net
# must come out exactly as in the start.
set start_nets [def_nets $::env(CHANGE_START_DEF)]
set change_def [def_nets $build_dir/7_1_change.def]
set routed [def_nets $build_dir/7_2_route_scratch.def]
set kept 0
dict for {name text} $change_def {
  if {[dict exists $change_nets $name]} {
    if {![dict exists $routed $name]} {
      error "change: net $name of the change was not routed"
    }
    if {[pins_of [dict get $routed $name]] ne [pins_of $text]} {
      error "change: the routed net $name has other pins than the change gave it"
    }
  } elseif {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $text} {
    error "change: net $name is not a net of the change but differs from the start"
  } else {
    incr kept
  }
}
puts "change: $kept nets as in the start, [dict size $change_nets] nets of the change"

set in [open $build_dir/7_1_change.def]
set out [open $build_dir/7_2_route.def w]
set inside 0
set name ""
while {[gets $in line] >= 0} {
  if {!$inside} {
    puts $out $line
    set inside [regexp {^NETS [0-9]+ ;} $line]
    continue
  }
  if {$line eq "END NETS"} {
    set inside 0
    puts $out $line
    continue
  }
  if {$name eq ""} {
    regexp {^    - (\S+) } $line -> name
    if {[dict exists $change_nets $name]} {
      puts $out [dict get $routed $name]
    }
  }
  if {![dict exists $change_nets $name]} {
    puts $out $line
  }
  if {[string index $line end] eq ";"} {
    set name ""
  }
}
close $in
close $out

# the changed layout as a design of its own
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [lsort [glob $platform_dir/lef/fakeram_*.lef $platform_dir/lef/fakeregfile_*.lef]] {
  if {![string match *fakeram_256x128* $lef]} {
    read_lef $lef
  }
}
read_def $build_dir/7_2_route.def
set block [ord::get_db_block]

# dont_touch as the change left it
set channel [open $build_dir/reports/7_1_dont_touch.txt]
while {[gets $channel line] >= 0} {
  lassign $line kind name value
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "change: no $kind $name in the changed layout"
  }
  $object setDoNotTouch $value
}
close $channel

# dont_touch of every spare and tie net, which the DEF does not carry, for the spare check
set channel [open $build_dir/reports/spare_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $channel "inst [$inst getName] [$inst isDoNotTouch]"
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    puts $channel "net [$net getName] [$net isDoNotTouch]"
  }
}
close $channel

# layers of the change's wiring
set layers [dict create]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach name [dict keys $change_nets] {
  set wire [[$block findNet $name] getWire]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    dict incr layers $layer
  }
}
puts "change: wiring of the change on [join [lmap {layer count} $layers { format "%s %d" $layer $count }] {, }]"

set faults [check_wiring]
puts "change: check_wiring $faults faults"
detailed_route -check_only -output_drc $build_dir/reports/7_2_route_drc.rpt

write_db $build_dir/5_5_eco.odb
write_def $build_dir/5_5_eco.def
