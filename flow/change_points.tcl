# The nets that the change of release 2.2 enters, found by query on the layout of release 2.1. Registers are
# found by their RTL names and every other net by its place between them, so a layout of another structure
# stops here instead of taking the wrong net.

proc change_error {text} {
  error "change: $text"
}

proc plain {name} {
  string map {\\ {}} $name
}

# registers by RTL name: synthesis appends the register kind after a dollar sign
set change_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [plain [$inst getName]]
  set mark [string first {$_} $name]
  if {$mark > 0} {
    dict set change_registers [string range $name 0 [expr {$mark - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::change_registers $name]} {
    change_error "no register $name"
  }
  dict get $::change_registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    change_error "[plain [$inst getName]]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  change_error "net [plain [$net getName]] has no driving cell"
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    change_error "$what [plain [$inst getName]] is a [master_of $inst], not $pattern"
  }
}

# the one cell of master pattern whose pins are on the given nets
proc find_cell {pattern connections what} {
  set first_net [lindex $connections 1]
  set found {}
  foreach iterm [$first_net getITerms] {
    set inst [$iterm getInst]
    if {![string match $pattern [master_of $inst]] || $inst in $found} { continue }
    set matches 1
    foreach {pin net} $connections {
      set other [$inst findITerm $pin]
      if {$other eq "NULL" || [$other getNet] ne $net} {
        set matches 0
      }
    }
    if {$matches} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    change_error "[llength $found] cells of $what, not one"
  }
  lindex $found 0
}

# register-port hold registers: the kit's scan flops give the complement
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [pin_net [register "u_cfg_port.hold_addr\[$bit\]"] QN]
}
set write_data_1_n [pin_net [register {u_cfg_port.hold_wdata[1]}] QN]
set write_data_2_n [pin_net [register {u_cfg_port.hold_wdata[2]}] QN]

# write data bit 2, from the inverter that its hold register drives
set inverters {}
foreach iterm [loads $write_data_2_n] {
  if {[string match INV* [master_of [$iterm getInst]]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  change_error "hold_wdata\[2\] drives [llength $inverters] inverters, not one"
}
set write_data_2 [pin_net [lindex $inverters 0] Y]

# address decodes of the read and write multiplexers
set high_zero_3 [pin_net [find_cell AND3* [list A $address_n(7) B $address_n(6) C $address_n(5)] {address bits 7:5 zero}] Y]
set address_high_zero [pin_net [find_cell AND2* [list A $high_zero_3 B $address_n(4)] {address bits 7:4 zero}] Y]
set low_zero_2 [pin_net [find_cell AND2* [list A $address_n(0) B $address_n(1)] {address bits 1:0 zero}] Y]
set address_low_zero [pin_net [find_cell AND3* [list A $address_n(3) B $address_n(2) C $low_zero_2] {address bits 3:0 zero}] Y]

# CONTROL's load enable, shared by the two bits of release 2.1: a write of address 0x01 or the reset
set train_enable_cell [driver [pin_net [register u_regs.train_enable] D]]
set predict_disable_cell [driver [pin_net [register u_regs.predict_disable] D]]
expect_master $predict_disable_cell AO32* {the next state of PREDICT_DISABLE}
set control_load [pin_net $predict_disable_cell A1]
set control_hold [pin_net $predict_disable_cell B2]
foreach net [list $control_load $control_hold] {
  if {[lsearch -exact [lmap iterm [$net getITerms] { $iterm getInst }] $train_enable_cell] < 0} {
    change_error "[plain [$net getName]] does not reach the next state of TRAIN_ENABLE"
  }
}
set load_cell [driver $control_load]
expect_master $load_cell AO21* {the CONTROL load enable}
expect_master [driver $control_hold] INV* {the CONTROL hold enable}
if {[pin_net [driver $control_hold] A] ne $control_load} {
  change_error "the CONTROL hold enable is not the complement of its load enable"
}
set address_control [pin_net $load_cell A1]
expect_master [driver $address_control] AND2* {the decode of address 0x01}
if {[pin_net [driver $address_control] A] ne $address_high_zero} {
  change_error "the decode of address 0x01 does not take address bits 7:4 zero"
}

# the reset's complement, which gates PREDICT_DISABLE's write data
set predict_data [pin_net $predict_disable_cell A2]
set predict_data_cell [driver $predict_data]
expect_master $predict_data_cell AND2* {PREDICT_DISABLE's write data}
if {[pin_net [driver [pin_net $predict_data_cell A] ] A] ne $write_data_1_n} {
  change_error "PREDICT_DISABLE's write data does not come from hold_wdata\[1\]"
}
set reset_n [pin_net $predict_data_cell B]

# read multiplexer terms of read data bits 0 and 2
set read_data_0_cell [driver [pin_net [register {u_regs.read_data[0]}] D]]
expect_master $read_data_0_cell AO332* {the next state of read data bit 0}
set read_value_0 [pin_net $read_data_0_cell B2]
if {[pin_net $read_data_0_cell B3] ne $read_value_0} {
  change_error "read data bit 0 does not take one term on B2 and B3"
}
set read_data_2_cell [driver [pin_net [register {u_regs.read_data[2]}] D]]
expect_master $read_data_2_cell AO32* {the next state of read data bit 2}
set read_value_2 [pin_net $read_data_2_cell A1]

# the low-confidence flag: the one net between the threshold compare and the buffers that carry it to the
# 64 records, at the polarity that the records store
set flag_net [pin_net [register {u_record.entry[0].predict_value[0]}] D]
set inversions 0
while {[string match BUF* [master_of [driver $flag_net]]] || [string match INV* [master_of [driver $flag_net]]]} {
  if {[string match INV* [master_of [driver $flag_net]]]} {
    incr inversions
  }
  set flag_net [pin_net [driver $flag_net] A]
}
set compare_cell [driver $flag_net]
if {$inversions % 2} {
  if {[llength [loads $flag_net]] != 1 || ![string match INV* [master_of [[lindex [loads $flag_net] 0] getInst]]]} {
    change_error "the threshold compare's output does not drive one inverter"
  }
  set flag_net [pin_net [[lindex [loads $flag_net] 0] getInst] Y]
}
if {[llength [loads $flag_net]] != 1} {
  change_error "the low-confidence flag net [plain [$flag_net getName]] has [llength [loads $flag_net]] loads, not one"
}
set flag_load [lindex [loads $flag_net] 0]

# every record's flag must hang on that net
for {set tag 0} {$tag < 64} {incr tag} {
  set net [pin_net [register "u_record.entry\[$tag\].predict_value\[0\]"] D]
  while {$net ne $flag_net} {
    if {![string match BUF* [master_of [driver $net]]] && ![string match INV* [master_of [driver $net]]]} {
      change_error "the flag of record $tag does not come from [plain [$flag_net getName]]"
    }
    set net [pin_net [driver $net] A]
  }
}
