proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach variable {SURVEY_DEF SURVEY_SPEF_DIR SURVEY_LEFS SURVEY_SLOW_LIBS SURVEY_FAST_LIBS SURVEY_OUT CLK_PERIOD_PS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set ::env(BUILD_DIR) [file dirname $::env(SURVEY_DEF)]
source flow/settings.tcl

foreach lef $::env(SURVEY_LEFS) {
  read_lef $lef
}
define_corners SS FF
foreach lib $::env(SURVEY_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(SURVEY_FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_def $::env(SURVEY_DEF)
foreach corner {SS FF} {
  set spef $::env(SURVEY_SPEF_DIR)/$corner.spef
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_spef -corner $corner $spef
}
set clock_tree_built 1
read_sdc constraints/bpu_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/change_points.tcl

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# setup at SS and hold at FF through a pin, in ps
proc pin_slacks {iterm} {
  set pin [pin_of $iterm]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  list $setup $hold
}

set out [open $::env(SURVEY_OUT) w]
puts $out "Paths that the change enters, layout [file tail $::env(SURVEY_DEF)], sign-off extraction, clk at $::env(CLK_PERIOD_PS) ps"
puts $out "(setup at SS, hold at FF, in ps; slack of the worst path through the pin)"
puts $out ""

set points [list \
  "threshold compare output" [$compare_cell findITerm Y] \
  "low-confidence flag, compare output" [lindex [lmap iterm [$flag_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] \
  "low-confidence flag, load of the cut" $flag_load \
  "record flag, entry 0" [[register {u_record.entry[0].predict_value[0]}] findITerm D] \
  "CONTROL load enable" [[driver $control_load] findITerm Y] \
  "PREDICT_DISABLE next state" [[register u_regs.predict_disable] findITerm D] \
  "TRAIN_ENABLE next state" [[register u_regs.train_enable] findITerm D] \
  "read data bit 0 next state" [[register {u_regs.read_data[0]}] findITerm D] \
  "read data bit 0, term on B2" [$read_data_0_cell findITerm B2] \
  "read data bit 2 next state" [[register {u_regs.read_data[2]}] findITerm D] \
  "read data bit 2, term on A1" [$read_data_2_cell findITerm A1] \
  "hold_wdata[2] output" [[register {u_cfg_port.hold_wdata[2]}] findITerm QN] \
  "address 0x01 decode" [[driver $address_control] findITerm Y] \
  "address bits 3:0 zero" [[driver $address_low_zero] findITerm Y] \
  "address bits 7:4 zero" [[driver $address_high_zero] findITerm Y] \
  "reset complement" [[driver $reset_n] findITerm Y] \
]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend points "threshold\[$bit\] output" [[register "u_regs.threshold\[$bit\]"] findITerm QN]
}
puts $out [format "%-36s %-44s %9s %9s" point pin setup hold]
foreach {label iterm} $points {
  lassign [pin_slacks $iterm] setup hold
  puts $out [format "%-36s %-44s %9s %9s" $label "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $setup $hold]
}

# free spares of each kind near the points where gates go
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_([a-z0-9_]+?)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
    dict lappend spares $kind $inst
  }
}
set places [list \
  "threshold compare" $compare_cell \
  "flag cut" [$flag_load getInst] \
  "CONTROL registers" [register u_regs.predict_disable] \
  "read data bit 0" [register {u_regs.read_data[0]}] \
  "read data bit 2" [register {u_regs.read_data[2]}] \
]
puts $out ""
puts $out "Nearest spares of each kind (distance in um from the cell's centre)"
foreach {label anchor} $places {
  lassign [centre $anchor] x y
  puts $out [format "%s (%s at %.1f, %.1f)" $label [plain [$anchor getName]] $x $y]
  foreach kind [lsort [dict keys $spares]] {
    set ranked {}
    foreach inst [dict get $spares $kind] {
      lassign [centre $inst] sx sy
      lappend ranked [list [expr {hypot($sx - $x, $sy - $y)}] [$inst getName]]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 2]
    puts $out [format "  %-10s %s" $kind [join [lmap entry $ranked { format "%s %.1f" [lindex $entry 1] [lindex $entry 0] }] ", "]]
  }
}
close $out
puts "survey written to $::env(SURVEY_OUT)"
