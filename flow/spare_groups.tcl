proc is_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(DFF|SDF)} [$master getName]]}
}

# registers at the interfaces
# Registers fed from the lookup pins and those that drive the prediction pins are found through the logic
# between them and the ports; the register port decode and CONTROL by their names.
proc port_registers {pattern direction} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach port [$::block getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[is_flop $inst]} {
          dict set found $inst 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

proc named_registers {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set interface_groups [dict create \
  lookup_inputs [port_registers lkp_* in] \
  prediction_outputs [port_registers prd_* out] \
  register_port_decode [named_registers {u_cfg_port.hold_addr* u_cfg_port.hold_we* u_regs.acknowledge* u_regs.u_request_sync.* u_regs.read_data*}] \
  control_and_id [named_registers {u_regs.predict_disable* u_regs.train_enable* u_regs.train_mispredict_only* u_regs.threshold*}]]
dict for {group registers} $interface_groups {
  if {![llength $registers]} {
    error "spares: no registers of $group"
  }
}

