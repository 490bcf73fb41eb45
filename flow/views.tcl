set step $::env(VIEW_STEP)

# the commands of an SDC file, continuation lines joined, each with the comment lines right above it
proc sdc_commands {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set commands {}
  set comment {}
  set command ""
  foreach line $lines {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {[string match #* $trimmed]} {
        lappend comment [string trim [string range $trimmed 1 end]]
        continue
      }
      if {$trimmed eq ""} {
        set comment {}
        continue
      }
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    if {![info complete $command]} {
      append command "\n"
      continue
    }
    lappend commands [list [regsub -all {\s+} [string trim $command] " "] $comment]
    set comment {}
    set command ""
  }
  return $commands
}

# A command's words as the timer reads them: options, numbers, and objects by name.
proc command_key {command} {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  set words [uplevel #0 "list [string range $command [string length $name] end]"]
  set takes_value {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -clock -comment}
  set key [dict create command $name flags {} numbers {} objects {}]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $takes_value} {
      incr i
      dict set key objects $word [object_names [lindex $words $i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend key flags $word
    } elseif {[string is double -strict $word]} {
      dict lappend key numbers [expr {double($word)}]
    } else {
      set names [object_names $word]
      if {[dict exists $key objects {}]} {
        set names [concat [dict get $key objects {}] $names]
      }
      dict set key objects {} $names
    }
  }
  dict set key flags [lsort [dict get $key flags]]
  return $key
}

proc object_names {objects} {
  lmap object $objects {
    if {[catch {get_full_name $object} name]} {
      if {[catch {get_name $object} name]} {
        set name $object
      }
    }
    set name
  }
}

# Two commands match where they set the same options and values on objects that overlap.
proc keys_match {written source} {
  foreach field {command flags numbers} {
    if {[dict get $written $field] ne [dict get $source $field]} {
      return 0
    }
  }
  set written_objects [dict get $written objects]
  set source_objects [dict get $source objects]
  if {[lsort [dict keys $written_objects]] ne [lsort [dict keys $source_objects]]} {
    return 0
  }
  dict for {option names} $written_objects {
    set shared 0
    foreach name $names {
      if {$name in [dict get $source_objects $option]} {
        set shared 1
        break
      }
    }
    if {!$shared} {
      return 0
    }
  }
  return 1
}

# the reason of each exception, from the source command that it came from
proc with_reasons {commands source_keys required} {
  set lines {}
  foreach command $commands {
    set reasons {}
    set key [command_key $command]
    foreach source $source_keys {
      if {[keys_match $key [lindex $source 0]]} {
        foreach line [lindex $source 1] {
          if {$line ni $reasons} {
            lappend reasons $line
          }
        }
      }
    }
    if {$required && ![llength $reasons]} {
      error "no reason in the source constraints for: $command"
    }
    foreach line $reasons {
      lappend lines "# $line"
    }
    lappend lines $command
  }
  return $lines
}

# index of the brace that closes the group opened at index open, quoted strings and comments skipped
proc group_end {text open} {
  set depth 0
  for {set index $open} {$index >= 0 && $index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\"" {
        set index [string first "\"" $text [expr {$index + 1}]]
      }
      / {
        if {[string index $text [expr {$index + 1}]] eq "*"} {
          set index [string first "*/" $text [expr {$index + 2}]]
          if {$index >= 0} {
            incr index
          }
        }
      }
      "\{" {
        incr depth
      }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  return -1
}

# Extraction, abstract and netlist, in one session, since none depends on a corner or a grade.
if {$step eq "layout"} {
  set corners {slow}
  set start_db $::env(BUILD_DIR)/6_final.odb
  source flow/setup.tcl
  set views_dir $::env(VIEW_DIR)
  set work_dir $::env(VIEW_WORK)
  file mkdir $views_dir $work_dir

  # parasitics as sign-off extracts them
  # The router's own extraction reads about 12% more wire capacitance than sign-off's, which every arc of a model
  # would carry. OpenROAD extracts the final DEF instead, as sign-off does, with the via resistance that the routed
  # database holds from the platform's RC settings, since the technology LEF has none.
  set spef $work_dir/bpu.spef
  set extraction $work_dir/extract.tcl
  set channel [open $extraction w]
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) [lmap shape $macro_shapes { file join $platform_dir lef $shape.lef }]] {
    puts $channel [list read_lef $lef]
  }
  puts $channel [list read_def $build_dir/6_final.def]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts $channel "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  puts $channel "define_process_corner -ext_model_index 0 rules"
  puts $channel [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $channel [list write_spef $spef]
  close $channel
  set log $work_dir/extract.log
  if {[catch {exec openroad -no_splash -threads $::env(THREADS) -exit $extraction >& $log}]} {
    error "extraction failed, see $log"
  }
  file copy -force $spef $views_dir/bpu.spef

  write_abstract_lef -bloat_occupied_layers $views_dir/bpu.lef
  write_verilog $views_dir/bpu.v
}

# Standalone constraints of one grade, mode and corner.
# This step runs in OpenROAD, with the kit's clock gate read without the condition on its falling arc, as sign-off
# times the block, so that the SDC procedures of sign-off pick the same reference register for the port budgets.
# In the place-and-route tool they picked another register near the mean clock arrival, and the budgets moved by
# up to 4.3 ps at SS.
if {$step eq "constraints"} {
  source flow/settings.tcl
  set grade $::env(VIEW_GRADE)
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set views_dir $::env(VIEW_DIR)
  set work_dir $::env(VIEW_WORK)

  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $build_dir/6_final.def
  read_spef $work_dir/bpu.spef
  set ::clock_tree_built 1
  read_sdc constraints/bpu_$mode.sdc

  # constraints as the timer holds them
  set written $work_dir/${grade}_${mode}_$corner.written.sdc
  write_sdc -no_timestamp -digits 4 $written

  # reasons of the source constraints
  set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing
    set_case_analysis set_clock_sense set_data_check
  }
  set source_keys {}
  foreach entry [sdc_commands constraints/bpu_$mode.sdc] {
    lassign $entry command comment
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name in $exception_commands || $name eq "set_timing_derate"} {
      lappend source_keys [list [command_key $command] $comment]
    }
  }

  # Port delays that count from a reference register become numbers from the clock port. The -max delays
  # take the register's late arrival and the -min delays its early one, both derated, as the timer does.
  # Each corner gets its own file: the arrival at the slow corner is about 150 ps later than at the fast one,
  # so one file would shift the fast corner's setup budgets and the slow corner's hold budgets by that much.
  set sections [dict create clocks {} ports {} environment {} cases {} exceptions {} derates {}]
  set references {}
  set output_clocks {}
  set referenced_outputs {}
  foreach entry [sdc_commands $written] {
    set command [lindex $entry 0]
    set name [lindex [regexp -inline {^\S+} $command] 0]
    switch -- $name {
      current_design {
      }
      create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock - set_clock_latency -
      set_clock_transition {
        dict lappend sections clocks $command
      }
      set_input_delay - set_output_delay {
        if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $command -> name value before pin after]} {
          set bound [expr {[string match "* -min *" " $before $after "] ? "min" : "max"}]
          set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
          if {![string is double -strict $arrival]} {
            error "no $bound arrival at reference pin $pin"
          }
          regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock
          dict set references $pin clock $clock
          dict set references $pin $bound $arrival
          set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
          set command [format "%s %.4f %s%s" $name [expr {$value + $sign * $arrival}] $before $after]
          if {$name eq "set_output_delay" && $bound eq "max"} {
            set late_output $arrival
          }
        }
        if {$name eq "set_output_delay"} {
          if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
            error "$written: no clock or port in: $command"
          }
          dict lappend output_clocks $port $clock
          if {[info exists late_output]} {
            dict set referenced_outputs $clock $port $late_output
            unset late_output
          }
        }
        dict lappend sections ports $command
      }
      set_driving_cell {
        # the library is left to the timer, so that the same line serves any corner's libraries
        dict lappend sections environment [regsub { -library \S+} $command {}]
      }
      set_load - set_input_transition - set_drive - set_fanout_load - set_max_transition - set_max_capacitance -
      set_max_fanout {
        dict lappend sections environment $command
      }
      set_timing_derate {
        dict lappend sections derates $command
      }
      default {
        if {$name ni $exception_commands} {
          error "$written: no section for $name"
        }
        dict lappend sections [expr {$name eq "set_case_analysis" ? "cases" : "exceptions"}] $command
      }
    }
  }

  # A bound between two clocks that ignores clock latency also drops the reference arrival from the output
  # delays of the capturing clock, which this file holds in their numbers. So each such bound gets one of its
  # own to the outputs that its paths reach, shorter by that arrival. In mode capture these are the paths from
  # scan_en to the scan outputs of the other clock.
  set output_bounds {}
  foreach command [dict get $sections exceptions] {
    if {![regexp {^set_max_delay -ignore_clock_latency -from \[get_clocks \{([^\}]+)\}\] -to \[get_clocks \{([^\}]+)\}\] (\S+)$} \
        $command -> from to value] || ![dict exists $referenced_outputs $to]} {
      continue
    }
    set reached {}
    dict for {port arrival} [dict get $referenced_outputs $to] {
      if {![llength [find_timing_paths -from [get_clocks $from] -to [get_ports $port] -path_delay max]]} {
        continue
      }
      if {$from in [dict get $output_clocks $port]} {
        error "output $port has delays against $from and $to, so a bound from $from to it would take its own clock's paths"
      }
      dict lappend reached [format %.4f [expr {$value - $arrival}]] $port
    }
    dict for {bound ports} $reached {
      lappend output_bounds [list $command [format "set_max_delay %s -ignore_clock_latency -from \[get_clocks {%s}\] -to \[get_ports {%s}\]" \
        $bound $from [join [lsort -dictionary $ports]]]]
    }
  }

  set standalone $views_dir/${grade}_${mode}_$corner.sdc
  set channel [open $standalone w]
  set frequency [expr {1000000 / $::env(CLK_PERIOD_PS)}]
  puts $channel "# Mode $mode of block $design_top, grade $grade ($frequency MHz), at the $corner corner, written by flow/views.tcl"
  puts $channel "# from the routed block and constraints/bpu_$mode.sdc. It reads with the Liberty of the same corner, the netlist"
  puts $channel "# and the SPEF."
  puts $channel "current_design $design_top"
  puts $channel "\n# clocks"
  puts $channel [join [dict get $sections clocks] \n]
  puts $channel "\n# port delays"
  puts $channel "# The budgets count from the clock arrival at the register nearest the mean of the extracted tree. Here each"
  puts $channel "# number holds that register's arrival at the $corner corner, from the clock edge at the input of the"
  puts $channel "# clock port's driving cell, so it counts from the clock port: an input's budget plus the arrival, an output's"
  puts $channel "# budget minus it. -max delays take the late arrival and -min delays the early one, both derated."
  dict for {pin arrivals} $references {
    puts $channel [format "# %s at %s: early %.1f ps, late %.1f ps" [dict get $arrivals clock] $pin \
      [dict get $arrivals min] [dict get $arrivals max]]
  }
  puts $channel [join [dict get $sections ports] \n]
  puts $channel "\n# drivers and loads"
  puts $channel [join [dict get $sections environment] \n]
  puts $channel "\n# case analysis"
  puts $channel [join [with_reasons [dict get $sections cases] $source_keys 1] \n]
  puts $channel "\n# exceptions"
  puts $channel [join [with_reasons [dict get $sections exceptions] $source_keys 1] \n]
  if {[llength $output_bounds]} {
    puts $channel "\n# crossing bounds to outputs"
    foreach pair $output_bounds {
      lassign $pair crossing command
      puts $channel [join [lrange [with_reasons [list $crossing] $source_keys 1] 0 end-1] \n]
      puts $channel "# The crossing's bound ignores clock latency, which in the source constraints also takes the reference"
      puts $channel "# arrival out of these outputs' delays. Their numbers here hold that arrival, so the bound to them is"
      puts $channel "# shorter by it."
      puts $channel $command
    }
  }
  puts $channel "\n# derates"
  puts $channel [join [with_reasons [dict get $sections derates] $source_keys 0] \n]
  close $channel

  # The timing model comes from the standalone constraints without their drivers: a driving cell on the clock
  # port would add its delay to every arc of the model.
  if {$mode eq "func"} {
    set in [open $standalone]
    set out [open $work_dir/${grade}_func_$corner.model.sdc w]
    foreach line [split [read $in] \n] {
      if {![string match set_driving_cell* $line]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }
}

# Timing model of one corner, in a session that loads that corner alone: with both corners loaded, a model takes
# the slow clock-to-output into the fast view.
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set corners [list $corner]
  set start_db $::env(BUILD_DIR)/6_final.odb
  source flow/setup.tcl
  set views_dir $::env(VIEW_DIR)
  set work_dir $::env(VIEW_WORK)
  read_spef $work_dir/bpu.spef
  read_constraints $work_dir/$::env(VIEW_GRADE)_func_$corner.model.sdc
  set liberty $views_dir/bpu_$corner.lib
  write_timing_model -corner $corner -library_name bpu_$corner $liberty

  # every timing group of rst_n and cfg_rst_n is removed, because the resets are asynchronous and synchronized
  # inside the block, so the chip bounds them by a maximum delay and the integration notes give the block's own path
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  foreach {port clock} {rst_n clk cfg_rst_n cfg_clk} {
    set pins [regexp -all -inline -indices "pin\\(\"$port\"\\)\\s*\\\{" $text]
    if {[llength $pins] != 1} {
      error "$liberty: [llength $pins] pins $port, not one"
    }
    set pin_open [lindex $pins 0 1]
    set pin_close [group_end $text $pin_open]
    if {$pin_close < 0} {
      error "$liberty: pin $port is not closed"
    }
    set removed {}
    set position [expr {$pin_open + 1}]
    while {[regexp -start $position -indices {(\w+)\s*\([^()]*\)\s*\{} $text group name] && [lindex $group 0] < $pin_close} {
      set group_open [lindex $group 1]
      set group_close [group_end $text $group_open]
      if {$group_close < 0 || $group_close > $pin_close} {
        error "$liberty: a group of pin $port is not closed"
      }
      set body [string range $text $group_open $group_close]
      if {[string range $text {*}$name] eq "timing"} {
        if {![regexp "\n\\s*related_pin : \"$clock\";" $body] || ![regexp {\n\s*timing_type : setup_rising;} $body]} {
          error "$liberty: pin $port has a timing group other than setup to $clock"
        }
        set first [expr {[string last \n $text [lindex $group 0]] + 1}]
        set last [string first \n $text $group_close]
        lappend removed [list $first $last]
      }
      set position [expr {$group_close + 1}]
    }
    if {![llength $removed]} {
      error "$liberty: pin $port has no timing group"
    }
    foreach range [lreverse $removed] {
      set text [string replace $text {*}$range]
    }
    puts "model: timing groups removed from pin $port: [llength $removed]"
  }
  set channel [open $liberty.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $liberty.new $liberty
}
