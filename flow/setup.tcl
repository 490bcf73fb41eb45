source flow/settings.tcl

# macro shapes of the platform
set macro_shapes {}
foreach lef [lsort [glob $platform_dir/lef/fakeram_*.lef $platform_dir/lef/fakeregfile_*.lef]] {
  lappend macro_shapes [file rootname [file tail $lef]]
}

# The 256x128 shape was withdrawn. Its views stay unread, so an instance of it cannot link.
set macro_shapes [lsearch -all -inline -not -exact $macro_shapes fakeram_256x128]

# physical views
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach shape $macro_shapes {
    read_lef $platform_dir/lef/$shape.lef
  }
}

# timing views
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  foreach shape $macro_shapes {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$shape.lib
  }
}

# netlist
if {![info exists start_db]} {
  read_verilog $start_netlist
  link_design $design_top
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_shapes} {
    error "[$inst getName] is a $master, which is not in the macro list"
  }
}

# parasitics
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set_dont_use $::env(DONT_USE_CELLS)

# A constraint whose query matches nothing stops the flow: the timer alone would only warn and drop it.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_unchecked_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Every endpoint has a constraint, but for those that a maximum delay alone bounds from an asynchronous input.
proc check_constrained {asynchronous_inputs} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set bounded [lmap pin [get_fanout -from [get_ports $asynchronous_inputs] -endpoints_only] { get_full_name $pin }]
  set open {}
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {[string match */* $pin] && $pin ni $bounded} {
      lappend open $pin
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}

# The SLVT share of the standard cells stays under the leakage budget.
proc check_vt_share {limit} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  set share [expr {double($fast) / $cells}]
  puts [format "cells %d, SLVT %d (%.1f%%)" $cells $fast [expr {100 * $share}]]
  if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  }
}
