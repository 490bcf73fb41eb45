proc swap_scan_flops {scan_masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $name]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $name]] $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

proc scan_driver {net} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

proc scan_clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc stitch_scan_chains {chains first_stage next_stage band gate_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # scan flops by clock port
  set domains [dict create]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $port]} {
      error "scan flop [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend domains $port $inst
    dict set domain_of $inst $port
  }

  # synchronizer stages by name
  set follower [dict create]
  set by_name [dict create]
  foreach inst [dict keys $domain_of] {
    dict set by_name [$inst getName] $inst
  }
  dict for {name inst} $by_name {
    if {![regexp "^(.*)\\.$first_stage\\$" $name -> prefix]} {
      continue
    }
    set next ""
    foreach candidate [dict keys $by_name] {
      if {[string first "$prefix.$next_stage\$" $candidate] == 0} {
        set next $candidate
      }
    }
    if {$next eq ""} {
      error "synchronizer stage $name has no next stage"
    }
    dict set follower $inst [dict get $by_name $next]
  }

  set chain_index 0
  dict for {port count} $chains {
    # A synchronizer's next stage is taken out of the strips and put back right after its first stage,
    # so that it stands on the first stage's chain even where the two lie in different strips.
    set next_stages [dict values $follower]
    set flops {}
    foreach inst [dict get $domains $port] {
      if {$inst ni $next_stages} {
        lappend flops $inst
      }
    }

    # strips west to east, rows north to south, alternating direction
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
      set ordered {}
      foreach item $strip {
        lassign $item inst x y
        set row [expr {-int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $inst $row $key]
      }
      set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $item 0 }]

      # each synchronizer's next stage follows its first stage, so no chain ends on a first stage
      dict for {first next} $follower {
        set at [lsearch -exact $ordered $first]
        if {$at >= 0} {
          set ordered [linsert $ordered [expr {$at + 1}] $next]
        }
      }

      # scan_in to the first flop, each flop to the next, the last flop to scan_out
      set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set output [$block findBTerm "scan_out\[$chain_index\]"]
      set old_net [$output getNet]
      set driver [scan_driver $old_net]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
      $output disconnect
      odb::dbNet_destroy $old_net

      # The chain reaches scan_out through an AND with scan_en. The port then stays at 0 in functional mode,
      # as the RTL ties it, and does not follow the last flop there.
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "scan_out_gate_$chain_index"]
      set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [$block findNet scan_en]
      [$gate findITerm Y] connect $gated
      $gate setLocation {*}[[lindex $ordered end] getLocation]
      $gate setPlacementStatus PLACED
      $output connect $gated
      puts "scan: chain $chain_index on $port, [llength $ordered] flops"
      incr chain_index
    }
  }
}
