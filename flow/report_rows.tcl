# functional data pins only: the scan inputs have a row of their own
proc data_pins {args} {
  get_pins -quiet [lmap pattern $args { string cat $pattern /D }]
}
proc memory_inputs {instances names} {
  set patterns {}
  foreach instance $instances {
    foreach name $names {
      lappend patterns $instance/$name
    }
  }
  get_pins -quiet $patterns
}
set rams [lmap bank [get_cells -quiet u_large_*.u_bank_*.u_sram] { get_full_name $bank }]
set regfiles [lmap file [get_cells -quiet u_snapshot.u_rf_*.u_rf] { get_full_name $file }]
if {[llength $rams] != 8 || [llength $regfiles] != 2} {
  fail "expected 8 RAMs and 2 register files, found [llength $rams] and [llength $regfiles]"
}

# risks and stages by the registers that end them
set rows [list \
  "risk: recency stack and its restore" [list -to [data_pins u_recency.* u_record.restore*]] \
  "risk: tables into the adder tree" [list -to [data_pins u_sum.*]] \
  "risk: bank select in the RAM read cycle" [list -to [data_pins u_large_*.weight*]] \
  "cycle 0: lookup input registers" [list -to [data_pins u_lookup.valid_1* u_lookup.type_1* u_lookup.tag_1* u_lookup.pc_1*]] \
  "cycle 1: hash, recency stack, RAM inputs, indices" [list -to [concat \
    [data_pins u_lookup.valid_2* u_lookup.reuse_2* u_lookup.tag_2* u_lookup.path_2* u_recency.* u_large_*.column_2* \
      small_table*.u_small.index_2* u_record.entry*.lookup_value*] \
    [memory_inputs $rams {addr_in* ce_in we_in wd_in*}]]] \
  "cycle 2: RAM read, column and bank select, snapshot write" [list -to [concat \
    [data_pins u_large_*.weight* small_table*.u_small.weight* u_lookup.valid_3* u_lookup.tag_3* u_lookup.path_3*] \
    [memory_inputs $regfiles {waddr_in* wen_in wdata_in*}]]] \
  "cycle 3: transfer function, first adder levels" [list -to [data_pins u_sum.partial* u_lookup.valid_4* u_lookup.tag_4* u_lookup.path_4*]] \
  "cycle 4: rest of the adder tree" [list -to [data_pins u_sum.sum* u_lookup.valid_5* u_lookup.tag_5* u_lookup.path_5*]] \
  "cycle 5: threshold, prediction registers, history push" [list -to [data_pins u_sum.prd_* u_history.* \
    u_record.entry*.predict_value* u_lookup.tag_6*]] \
  "prediction outputs" [list -to [get_ports prd_*]] \
  "squash of lookups in flight (live bits)" [list -to [data_pins u_lookup.live_*]] \
  "snapshot read from res_tag" [list -from [get_ports res_tag*] -to [memory_inputs $regfiles {raddr_in* ren_in}]] \
  "repair cycle R: resolve pins to the record read" [list -from [get_ports res_*] -to [data_pins u_record.restore*]] \
  "repair cycle R: resolve pins to the snapshot read address" [list -from [get_ports res_*] \
    -to [memory_inputs $regfiles {raddr_in* ren_in}]] \
  "repair cycle R+1: record read to history, stack and counters" [list -from [get_cells u_record.restore*]] \
  "repair cycle R+1: snapshot read data to the recency stack" [list -from [get_cells $regfiles] -to [data_pins u_recency.*]] \
  "trainer: record and history window read" [list -to [data_pins u_trainer.*]] \
  "register port, cfg_clk to clk" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
  "register port, clk to cfg_clk" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
  "scan chains (scan inputs)" [list -to [get_pins -quiet */SI]] \
]

# the CONTROL bit that gates the direction, where the netlist has it
set disable [get_cells -quiet u_regs.predict_disable*]
if {[llength $disable]} {
  lappend rows "CONTROL.PREDICT_DISABLE to prediction and history" [list -from $disable]
}

foreach {name spec} $rows {
  foreach {option objects} $spec {
    if {![llength $objects]} {
      fail "$name: $option matches nothing"
    }
  }
}
