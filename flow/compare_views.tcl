set step $::env(VIEWS_STEP)
set top $::env(VIEWS_TOP)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc read_libraries {libs} {
  if {![llength $libs]} {
    fail "no libraries given"
  }
  need $libs
  foreach lib $libs {
    read_liberty $lib
  }
}

# routed block with sign-off's parasitics
proc read_block {top} {
  need [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF)]
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_SPEF)
}

# Each port arc of one side, from an ideal edge at the port's clock, under the model's own constraints.
if {$step eq "arcs"} {
  set out $::env(VIEWS_OUT)
  need [list $::env(VIEWS_SDC)]
  read_libraries $::env(VIEWS_LIBS)

  # the model in a wrapper that takes the model's own ports
  if {[info exists ::env(VIEWS_MODEL)]} {
    set model $::env(VIEWS_MODEL)
    need [list $model]
    read_liberty $model
    set ports [get_lib_pins -quiet */$top/*]
    if {![llength $ports]} {
      fail "$model has no cell $top"
    }
    set ranges {}
    foreach port $ports {
      if {[regexp {^(.+)\[([0-9]+)\]$} [get_name $port] -> base index]} {
        dict lappend ranges $base $index
      }
    }
    set names {}
    set declarations {}
    foreach port $ports {
      set name [get_name $port]
      if {[string match {*\[*} $name]} {
        continue
      }
      set direction [get_property $port direction]
      if {$direction ni {input output}} {
        fail "$model: port $name is $direction"
      }
      set range ""
      if {[dict exists $ranges $name]} {
        set indices [lsort -integer [dict get $ranges $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
      }
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
    set wrapper [file rootname $out].v
    set channel [open $wrapper w]
    puts $channel "module ${top}_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_model ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_model
  } else {
    read_block $top
    with_output_to_variable annotation { report_parasitic_annotation }
  }
  read_sdc $::env(VIEWS_SDC)

  # port delays of zero on the clock that each port has in the constraints
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set register_port [lmap port [get_ports {cfg_* scan_in[8] scan_out[8]}] { get_full_name $port }]
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set clock [expr {$name in $register_port ? "cfg_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      lappend inputs $name
    } else {
      set_output_delay 0 -clock $clock $port
      lappend outputs $name
    }
  }

  # port, arc, slack, data arrival, check margin, kind of end, endpoint
  # A maximum delay may end at a pin without a timing check, such as an input of the model that has no arc.
  set channel [open $out.new w]
  if {[info exists annotation]} {
    foreach line [split [string trim $annotation] \n] {
      puts $channel "# $line"
    }
  }
  foreach {names direction arcs} [list $inputs -from {setup max hold min} $outputs -to {late max early min}] {
    foreach name [lsort -dictionary $names] {
      foreach {arc side} $arcs {
        set ends [find_timing_paths $direction [get_ports $name] -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
          puts $channel "$name\t$arc\tnone"
          continue
        }
        set end [lindex $ends 0]
        set type clock
        if {[$end is_path_delay]} {
          set type [expr {[$end target_clk] eq "NULL" ? "unchecked" : "delay"}]
        }
        puts $channel [join [list $name $arc [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end margin]] $type \
          [get_full_name [$end pin]]] \t]
      }
    }
  }
  close $channel
  file rename -force $out.new $out
}

# Worst slack of each port group of the routed block under one constraint file.
if {$step eq "slack"} {
  set out $::env(VIEWS_OUT)
  need [list $::env(VIEWS_SDC)]

  # The SDC procedures of sign-off leave the memories out of the mean clock arrival only where they find their
  # LEF masters, so the source constraints take the reference register of sign-off and the views session only
  # with the LEFs read.
  need $::env(VIEWS_LEFS)
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_libraries $::env(VIEWS_LIBS)
  read_block $top
  set clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  # reference registers of the port delays, as the timer holds them or as the standalone file names them
  set channel [open $out.new w]
  write_sdc -no_timestamp $out.sdc
  set references {}
  foreach line [split [read [set file [open $out.sdc]]] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $pin $clock
    }
  }
  close $file
  dict for {pin clock} $references {
    set register [get_pins $pin]
    puts $channel [format "# %s at %s: early %.1f ps, late %.1f ps" $clock $pin \
      [get_property $register arrival_min_rise] [get_property $register arrival_max_rise]]
  }
  foreach line [split [read [set file [open $::env(VIEWS_SDC)]]] \n] {
    if {[regexp {^# \S+ at \S+: early [-0-9.]+ ps, late [-0-9.]+ ps$} $line]} {
      puts $channel $line
    }
  }
  close $file

  foreach {group direction pattern} {
    lkp -from {lkp_*}
    res -from {res_*}
    prd -to {prd_*}
    cfg_in -from {cfg_req cfg_we cfg_addr* cfg_wdata*}
    cfg_out -to {cfg_ack cfg_rdata*}
    scan_in -from {scan_in*}
    scan_out -to {scan_out*}
    scan_en_clk -from scan_en
    scan_en_cfg_clk -from scan_en
  } {
    # scan_en has an input delay against each clock, so its paths are split by capture clock, and a delay lost on
    # one clock cannot hide behind the other
    set capture {}
    if {[regexp {^scan_en_(.+)$} $group -> clock]} {
      set capture [list -to [get_clocks $clock]]
    }
    foreach side {max min} {
      set ends [find_timing_paths $direction [get_ports $pattern] {*}$capture -path_delay $side -sort_by_slack \
        -group_path_count 1]
      if {[llength $ends]} {
        puts $channel "$group\t$side\t[ps [[lindex $ends 0] slack]]"
      } else {
        puts $channel "$group\t$side\tnone"
      }
    }
  }
  close $channel
  file rename -force $out.new $out
}

# The model against the block arc by arc, and the standalone constraints against the source ones.
if {$step eq "table"} {
  set directory $::env(VIEWS_CHECK_DIR)
  set bound $::env(VIEWS_OPTIMISM_PS)
  set sdc_bound $::env(VIEWS_SDC_BOUND_PS)
  foreach value [list $bound $sdc_bound] {
    if {![string is double -strict $value]} {
      fail "bound '$value' is not a number"
    }
  }
  set failures {}
  set report {}

  # rows of a session's file, each line parsed in full
  proc read_rows {file pattern} {
    need [list $file]
    set channel [open $file]
    set text [string trimright [read $channel] \n]
    close $channel
    set rows {}
    set notes {}
    foreach line [split $text \n] {
      if {[string match "# *" $line]} {
        lappend notes [string range $line 2 end]
        continue
      }
      set fields [regexp -inline $pattern $line]
      if {![llength $fields]} {
        fail "$file: unparsed line '$line'"
      }
      lappend rows [lrange $fields 1 end]
    }
    if {![llength $rows]} {
      fail "$file holds no figures"
    }
    return [list $rows $notes]
  }

  # arcs that the model leaves untimed, since it is written from the constraints of mode func
  # lkp_pc[1:0] are not used, since every hash starts at bit 2 of the branch PC.
  # scan_en and test_mode are held at 0 by case analysis. The budget of scan_en is in the capture constraints.
  # Each scan output passes an AND with scan_en, so it stays at 0.
  # The resets are asynchronous and have no hold relation.
  set untimed {
    {lkp_pc\[[01]\]} {setup hold}
    scan_en {setup hold}
    test_mode {setup hold}
    {scan_out\[*\]} {late early}
    rst_n hold
    cfg_rst_n hold
  }

  # asynchronous inputs
  # The resets are synchronized inside the block, so the model must hold no arc at them. The block's own bound
  # and path from the pin are reported for the integration notes.
  set asynchronous {rst_n cfg_rst_n}
  set resets {}

  set arc_pattern {^(\S+)\t(setup|hold|late|early)\t(?:none|(-?[0-9]+\.[0-9]+)\t(-?[0-9]+\.[0-9]+)\t(-?[0-9]+\.[0-9]+)\t(clock|delay|unchecked)\t(\S+))$}
  set kinds {setup {setup clock} {maximum delay} {setup delay} hold {hold clock} {clock to output, late} {late clock}
    {clock to output, early} {early clock}}
  set ranges {}
  set worst {}
  foreach corner $::env(VIEWS_CORNERS) {
    lassign [read_rows $directory/arcs_block_$corner.tsv $arc_pattern] block_rows block_notes
    lassign [read_rows $directory/arcs_model_$corner.tsv $arc_pattern] model_rows
    foreach note $block_notes {
      lappend report "$corner block: $note"
    }
    foreach side {block model} {
      set $side {}
      set ${side}_ports {}
      foreach row [set ${side}_rows] {
        set key [lrange $row 0 1]
        if {[dict exists [set $side] $key]} {
          fail "$corner $side: arc $key is listed twice"
        }
        dict set $side $key [lrange $row 2 end]
        dict lappend ${side}_ports [lindex $row 0] [lindex $row 1]
      }
    }
    dict for {port arcs} $block_ports {
      if {![dict exists $model_ports $port]} {
        lappend failures "$corner: port $port of the block is missing from the model"
      } elseif {[lsort $arcs] ni {{hold setup} {early late}} || [lsort $arcs] ne [lsort [dict get $model_ports $port]]} {
        lappend failures "$corner: port $port has arcs '$arcs' in the block and '[dict get $model_ports $port]' in the model"
      }
    }
    dict for {port arcs} $model_ports {
      if {![dict exists $block_ports $port]} {
        lappend failures "$corner: port $port of the model is missing from the block"
      }
    }
    foreach port $asynchronous {
      if {![dict exists $block [list $port setup]]} {
        lappend failures "$corner: the asynchronous reset $port is missing from the block"
      }
    }

    lappend report "" "$corner corner, ps from an ideal clock edge; difference positive where the model is pessimistic" \
      [format "%-16s %-6s %10s %10s %8s  %s" port arc block model diff "block endpoint"]
    dict for {key block_figures} $block {
      lassign $key port arc
      if {![dict exists $model $key]} {
        continue
      }
      lassign $block_figures block_slack block_arrival block_margin block_type endpoint
      lassign [dict get $model $key] model_slack model_arrival model_margin model_type
      if {$port in $asynchronous && $arc eq "setup"} {
        if {$model_slack ne "" && $model_type ne "unchecked"} {
          lappend failures "$corner: the model times the asynchronous reset $port"
        }
        if {$block_slack eq "" || $block_type eq "unchecked"} {
          lappend failures "$corner: the asynchronous reset $port has no path to a register in the block"
        } elseif {$block_type ne "delay"} {
          lappend failures "$corner: setup of $port ends at a clock check in the block, not at a maximum delay"
        } else {
          lappend resets [list $port $corner [expr {$block_arrival + $block_margin + $block_slack}] $block_arrival \
            $block_margin $block_slack $endpoint]
        }
        continue
      }
      set listed 0
      dict for {pattern listed_arcs} $untimed {
        if {[string match $pattern $port] && $arc in $listed_arcs} {
          set listed 1
        }
      }
      if {$block_slack eq "" && $model_slack eq ""} {
        if {!$listed} {
          lappend failures "$corner: $arc of $port has no arc in the block or the model"
        }
        lappend report [format "%-16s %-6s %10s %10s %8s" $port $arc none none -]
        continue
      }
      if {$listed} {
        lappend failures "$corner: $arc of $port is listed as untimed but has an arc"
      }
      if {$block_slack eq "" || $model_slack eq ""} {
        lappend failures "$corner: $arc of $port has no arc in the [expr {$model_slack eq "" ? "model" : "block"}]"
        continue
      }
      if {"unchecked" in [list $block_type $model_type]} {
        lappend failures "$corner: $arc of $port ends at no timing check"
        continue
      }
      if {$block_type ne $model_type} {
        lappend failures "$corner: $arc of $port ends at a $block_type check in the block and a $model_type check in the model"
        continue
      }

      # Both sides share the constraints, so the slacks differ by the arcs alone.
      set difference [expr {$block_slack - $model_slack}]
      if {$arc in {setup hold}} {
        if {$model_arrival != 0} {
          lappend failures "$corner: $arc of $port, the model's input arrives at $model_arrival ps, not at the edge"
        }
        set model_value $model_margin
        set block_value [expr {$model_margin + $model_slack - $block_slack}]
      } else {
        set model_value $model_arrival
        set block_value $block_arrival
        set from_arrivals [expr {($arc eq "late" ? 1 : -1) * ($model_arrival - $block_arrival)}]
        if {abs($from_arrivals - $difference) > 0.02} {
          lappend failures "$corner: $arc of $port, the required times of block and model differ"
        }
      }
      lappend report [format "%-16s %-6s %10.2f %10.2f %+8.2f  %s" $port $arc $block_value $model_value $difference $endpoint]
      if {$difference < -$bound} {
        lappend failures [format "%s: %s of %s, the model is optimistic by %.2f ps" $corner $arc $port [expr {-$difference}]]
      }
      set kind [lindex [dict keys [dict filter $kinds value [list $arc $block_type]]] 0]
      set range_key [list $kind $corner]
      if {![dict exists $ranges $range_key]} {
        dict set ranges $range_key [list 0 $difference $port $difference $port]
      }
      lassign [dict get $ranges $range_key] count low low_port high high_port
      if {$difference < $low} {
        set low $difference
        set low_port $port
      }
      if {$difference > $high} {
        set high $difference
        set high_port $port
      }
      dict set ranges $range_key [list [incr count] $low $low_port $high $high_port]
      if {![llength $worst] || $difference < [lindex $worst 0]} {
        set worst [list $difference $corner $arc $port]
      }
    }
  }

  set summary [list [format "%-24s %-6s %5s  %s" arcs corner ports "model minus block, ps (positive where pessimistic)"]]
  foreach kind [dict keys $kinds] {
    foreach corner $::env(VIEWS_CORNERS) {
      if {[dict exists $ranges [list $kind $corner]]} {
        lassign [dict get $ranges [list $kind $corner]] count low low_port high high_port
        lappend summary [format "%-24s %-6s %5d  %+.2f (%s) to %+.2f (%s)" $kind $corner $count $low $low_port $high $high_port]
      }
    }
  }
  if {[llength $worst]} {
    lassign $worst difference corner arc port
    lappend summary [format "worst arc: %s of %s at %s, %+.2f ps (bound -%.2f ps)" $arc $port $corner $difference $bound]
  }

  if {[llength $resets]} {
    lappend summary "" "asynchronous inputs, maximum delay of the block from the pin, ps" \
      [format "%-10s %-6s %8s %8s %8s %8s  %s" port corner bound path setup slack endpoint]
    foreach reset $resets {
      lappend summary [format "%-10s %-6s %8.2f %8.2f %8.2f %+8.2f  %s" {*}$reset]
    }
  }

  # standalone constraints against the source constraints
  set slack_pattern {^(lkp|res|prd|cfg_in|cfg_out|scan_in|scan_out|scan_en_clk|scan_en_cfg_clk)\t(max|min)\t(none|-?[0-9]+\.[0-9]+)$}

  # port groups that case analysis holds still in a mode
  # Each scan output passes an AND with scan_en, so it stays at 0 in func.
  set held {func {scan_out scan_en_clk scan_en_cfg_clk} shift {scan_en_clk scan_en_cfg_clk} capture {}}
  set largest {}
  if {[llength $::env(VIEWS_SDC_MODES)]} {
    lappend summary "" [format "%-8s %-6s %-34s %s" mode corner "ports" "standalone minus source, worst slack, ps"]
  }
  foreach mode $::env(VIEWS_SDC_MODES) {
    if {![dict exists $held $mode]} {
      fail "unknown mode $mode"
    }
    foreach corner $::env(VIEWS_CORNERS) {
      lassign [read_rows $directory/slack_${mode}_${corner}_source.tsv $slack_pattern] source_rows source_notes
      lassign [read_rows $directory/slack_${mode}_${corner}_standalone.tsv $slack_pattern] standalone_rows standalone_notes
      lappend report "" "mode $mode, $corner corner, worst slack in ps under the source and the standalone constraints"
      foreach note $source_notes {
        lappend report "source: $note"
      }
      foreach note $standalone_notes {
        lappend report "standalone: $note"
      }
      if {[lmap row $source_rows { lrange $row 0 1 }] ne [lmap row $standalone_rows { lrange $row 0 1 }]} {
        lappend failures "$mode $corner: the port groups of the two slack files differ"
        continue
      }
      set spans {}
      foreach source_row $source_rows standalone_row $standalone_rows {
        lassign $source_row group side source_slack
        set standalone_slack [lindex $standalone_row 2]
        if {$source_slack eq "none" || $standalone_slack eq "none"} {
          if {$source_slack ne $standalone_slack || $group ni [dict get $held $mode]} {
            lappend failures "$mode $corner: $group $side has no path under [expr {$source_slack eq "none" ? "the source" : "the standalone"}] constraints"
          }
          lappend report [format "%-16s %-4s %10s %10s" $group $side $source_slack $standalone_slack]
          continue
        }
        set difference [expr {$standalone_slack - $source_slack}]
        lappend report [format "%-16s %-4s %10.2f %10.2f %+8.2f" $group $side $source_slack $standalone_slack $difference]
        set span [dict get {lkp "lookup, resolve, prediction" res "lookup, resolve, prediction" prd "lookup, resolve, prediction"
          cfg_in "register port" cfg_out "register port" scan_in "scan ports" scan_out "scan ports"
          scan_en_clk "scan enable" scan_en_cfg_clk "scan enable"} $group]
        dict lappend spans $span $difference
        if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference $mode $corner $group $side]
        }
        if {abs($difference) > $sdc_bound} {
          lappend failures [format "%s %s: %s %s, the standalone constraints move the worst slack by %+.2f ps" \
            $mode $corner $group $side $difference]
        }
      }
      dict for {span differences} $spans {
        set differences [lsort -real $differences]
        lappend summary [format "%-8s %-6s %-34s %+.2f to %+.2f" $mode $corner $span [lindex $differences 0] [lindex $differences end]]
      }
    }
  }
  if {[llength $largest]} {
    lassign $largest difference mode corner group side
    lappend summary [format "largest difference: %s %s of %s at %s, %+.2f ps (bound %.2f ps)" $group $side $mode $corner \
      $difference $sdc_bound]
  }

  set channel [open $::env(VIEWS_REPORT) w]
  puts $channel [join [concat $summary $report] \n]
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  close $channel
  puts [join $summary \n]
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    puts "views check: FAIL, [llength $failures] faults"
    exit 1
  }
  puts "views check: pass"
}
