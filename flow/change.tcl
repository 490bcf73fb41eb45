set start_db $::env(CHANGE_START)
source flow/setup.tcl
set build_dir $::env(BUILD_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/change_points.tcl

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# cluster roles from the spare table of the base layers' placement
set roles [dict create]
set channel [open $::env(CHANGE_SPARE_TABLE)]
if {[gets $channel] ne "cluster\trole\tx\ty"} {
  change_error "$::env(CHANGE_SPARE_TABLE) does not begin with the spare table's header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] cluster role
  dict set roles $cluster $role
}
close $channel

# spares by kind, each with its cluster and tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_([a-z0-9_]+?)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
    dict lappend spares $kind [list $inst $cluster]
  }
}

# A spare is free while every input sits on its cluster's tie net and no output has a net.
proc is_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match SDF* [master_of $inst]]} {
        return 0
      }
    } elseif {$pin in {CLK SE SI}} {
      continue
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
      return 0
    }
  }
  return 1
}

# the nearest free spare of a kind to a place, within the clusters of the given roles (any role if none)
proc nearest_spare {kind place role_list} {
  lassign $place x y
  set best {}
  foreach entry [dict get $::spares $kind] {
    lassign $entry inst cluster
    if {[llength $role_list] && [dict get $::roles $cluster] ni $role_list} { continue }
    if {![is_free $inst $cluster] || $inst in $::used} { continue }
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $cluster]
    }
  }
  if {$best eq ""} {
    change_error "no free spare $kind"
  }
  return $best
}

proc middle {instances} {
  set xs 0.0
  set ys 0.0
  foreach inst $instances {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $instances]}] [expr {$ys / [llength $instances]}]
}

# nets of the change, by kind
set change_nets [dict create]
proc note_net {net kind} {
  set name [$net getName]
  if {![dict exists $::change_nets $name]} {
    dict set ::change_nets $name [list $kind $net]
  } elseif {$kind eq "cut"} {
    dict set ::change_nets $name [list cut $net]
  }
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    change_error "net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  note_net $net new
  return $net
}

# Take the nearest free spare of a kind to a place, then connect it: each input leaves its tie net, and an open
# output takes its net. The spare and its tie net lose dont_touch first, because the database refuses to
# reconnect either while it is set.
set used {}
set places {}
proc take_spare {label kind place roles} {
  lassign [nearest_spare $kind $place $roles] distance inst cluster
  lappend ::used $inst
  lappend ::places [list $label $kind [$inst getName] $cluster $distance]
  return $inst
}

proc connect_spare {inst connections} {
  regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
  set tie [[ord::get_db_block] findNet spare_${cluster}_low]
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      change_error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        change_error "output $pin of [$inst getName] is on [$old getName]"
      }
      $iterm connect $net
    } else {
      if {$old ne $tie} {
        change_error "input $pin of [$inst getName] is not on its tie net"
      }
      $tie setDoNotTouch 0
      note_net $tie tie
      $iterm disconnect
      $iterm connect $net
    }
    note_net $net tapped
  }
}

proc move_load {iterm net} {
  note_net [$iterm getNet] cut
  $iterm disconnect
  $iterm connect $net
}

set register_port {register_port_decode control_and_id}

# CONTROL.TRAIN_MISPREDICT_ONLY: a spare flip-flop whose QN gives the complement, loaded from write data bit 2
# with CONTROL's load enable, which the reset also raises while the write data is gated by the reset. The
# gated write data of the other CONTROL bits has wire on M5, so the bit takes a gate of its own.
set control_place [middle [list [register u_regs.predict_disable] [register u_regs.train_enable]]]
set flag_register [take_spare register sdff $control_place $register_port]
set register_place [centre $flag_register]
set state_n [pin_net $flag_register QN]
note_net $state_n tapped
set next [new_net train_mispredict_only_next]
set state [new_net train_mispredict_only]
set write_data [new_net train_mispredict_only_data]
connect_spare $flag_register [list D $next]
connect_spare [take_spare write_data and2 $register_place $register_port] [list A $write_data_2 B $reset_n Y $write_data]
connect_spare [take_spare state_inverter inv $register_place $register_port] [list A $state_n Y $state]
connect_spare [take_spare next_state ao22 $register_place $register_port] \
  [list A1 $control_load A2 $write_data B1 $control_hold B2 $state Y $next]

# read data: CONTROL bit 2 over the old term of bit 2, and ID bit 0 (the revision's low bit) at address 0x00
set read_2 [new_net read_value_2_control]
connect_spare [take_spare read_data_2 ao22 [centre [register {u_regs.read_data[2]}]] $register_port] \
  [list A1 $address_control A2 $state B1 $read_value_2 B2 $read_value_2 Y $read_2]
move_load [$read_data_2_cell findITerm A1] $read_2

set read_value_0 [pin_net $read_data_0_cell A2]
if {[pin_net $read_data_0_cell A3] ne $read_value_0} {
  change_error "read data bit 0 does not take one term on A2 and A3"
}
set read_0 [new_net read_value_0_id]
connect_spare [take_spare read_data_0 ao22 [centre [register {u_regs.read_data[0]}]] $register_port] \
  [list A1 $address_low_zero A2 $address_high_zero B1 $read_value_0 B2 $read_value_0 Y $read_0]
move_load [$read_data_0_cell findITerm A2] $read_0
move_load [$read_data_0_cell findITerm A3] $read_0

# the flag: the compare's output is the complement of the flag, so the bit joins it by an OR ahead of the
# inverter that drives the flag to the records
set compare_net [pin_net $compare_cell Y]
set compare_load [lindex [loads $compare_net] 0]
if {[llength [loads $compare_net]] != 1 || ![string match INV* [master_of [$compare_load getInst]]]} {
  change_error "the threshold compare does not drive one inverter"
}
set far [new_net train_mispredict_only_far]
connect_spare [take_spare state_buffer buf $register_place $register_port] [list A $state Y $far]
set gated [new_net predict_confident_or_masked]
connect_spare [take_spare flag_gate or2 [centre [$compare_load getInst]] {}] [list A $compare_net B $far Y $gated]
move_load $compare_load $gated

# wiring of every net of the change goes; the routing stage draws it again
foreach name [dict keys $change_nets] {
  set net [lindex [dict get $change_nets $name] 1]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# reports
file mkdir $build_dir/reports
set channel [open $build_dir/reports/change_nets.txt w]
foreach name [lsort [dict keys $change_nets]] {
  puts $channel "[lindex [dict get $change_nets $name] 0] $name"
}
close $channel
set channel [open $build_dir/reports/change_spares.txt w]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    puts $channel "[$inst getName] [[$iterm getMTerm] getName] $net"
  }
}
close $channel
set channel [open $build_dir/reports/change_places.txt w]
foreach place $places {
  lassign $place label kind name cluster distance
  puts $channel [format "%-16s %-5s %-22s %-4s %-22s %5.1f um" $label $kind $name $cluster [dict get $roles $cluster] $distance]
}
close $channel
foreach place $places {
  lassign $place label kind name cluster distance
  puts [format "change gate %-16s %-5s %s (%s) %.1f um from its place" $label $kind $name $cluster $distance]
}
puts "change nets [dict size $change_nets]: [join [lmap kind {new cut tapped tie} { format "%s %d" $kind [llength [lsearch -all -index 0 [dict values $change_nets] $kind]] }] {, }]"

set channel [open $build_dir/reports/7_1_dont_touch.txt w]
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

write_db $build_dir/7_1_change.odb
write_def $build_dir/7_1_change.def
