set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# A check that cannot read its inputs fails at once, with the reason.
proc give_up {text} {
  miss $text
  puts "spare check: FAIL, cannot run"
  exit 1
}

foreach variable {SPARE_DEF SPARE_REFERENCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable names no DEF"
  }
  if {![file isfile $::env($variable)] || ![file readable $::env($variable)]} {
    give_up "cannot read $::env($variable)"
  }
}
foreach variable {TECH_LEF CELL_LEFS PLATFORM_DIR DESIGN_TOP SPARE_TABLE} {
  if {![info exists ::env($variable)]} {
    give_up "$variable is not set"
  }
}
set layout_def $::env(SPARE_DEF)
set reference_def $::env(SPARE_REFERENCE)
set ::env(BUILD_DIR) [file dirname $layout_def]
source flow/settings.tcl
source flow/spare_lists.tcl

# list of used spares and dont_touch table of a metal-only change, both optional
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set dont_touch_path [expr {[info exists ::env(SPARE_DONT_TOUCH)] ? $::env(SPARE_DONT_TOUCH) : ""}]
set listed [dict create]
if {$used_path ne "" && [catch {read_used_spares $used_path} listed]} {
  give_up $listed
}
if {$dont_touch_path ne "" && [catch {read_dont_touch $dont_touch_path} dont_touch]} {
  give_up $dont_touch
}

# roles of the clusters, as the spare stage wrote them beside the reference
set table_path $::env(SPARE_TABLE)
if {[catch {read_lines $table_path} table_lines]} {
  give_up $table_lines
}
if {[lindex $table_lines 0] ne "cluster\trole\tx\ty"} {
  give_up "$table_path does not begin with the spare table's header"
}
set roles [dict create]
foreach line [lrange $table_lines 1 end] {
  if {![regexp {^(c[0-9]+)\t([a-z_]+)\t[-0-9.]+\t[-0-9.]+$} $line -> cluster role] || [dict exists $roles $cluster]} {
    give_up "cannot read '$line' in $table_path"
  }
  dict set roles $cluster $role
}

# libraries, the layout, and the reference in a database of its own
set lefs [list $::env(TECH_LEF) {*}$::env(CELL_LEFS)]
foreach shape {fakeram_256x64 fakeregfile_64x64} {
  lappend lefs $platform_dir/lef/$shape.lef
}
foreach lef $lefs {
  if {![file readable $lef]} {
    give_up "cannot read $lef"
  }
  read_lef $lef
}
if {[catch {read_def $layout_def} message] || [ord::get_db_block] eq "NULL"} {
  give_up "cannot read $layout_def: $message"
}
set block [ord::get_db_block]

set reference_db [odb::dbDatabase_create]
if {[catch {
  odb::read_lef $reference_db [lindex $lefs 0]
  foreach lef [lrange $lefs 1 end] {
    odb::read_lef $reference_db $lef
  }
  odb::read_def [$reference_db getTech] $reference_def
} message] || [$reference_db getChip] eq "NULL" || [[$reference_db getChip] getBlock] eq "NULL"} {
  give_up "cannot read $reference_def: $message"
}
set reference [[$reference_db getChip] getBlock]

# cluster kinds from the settings
proc read_kinds {variable} {
  set kinds [dict create]
  if {![info exists ::$variable]} {
    give_up "flow/settings.tcl sets no $variable"
  }
  set text [set ::$variable]
  if {[catch {llength $text} length] || $length == 0 || $length % 3} {
    give_up "$variable is not a list of kind, master and count"
  }
  foreach {kind master count} $text {
    if {![regexp {^[a-z][a-z0-9_]*$} $kind] || [dict exists $kinds $kind] || ![string is integer -strict $count] || $count < 1} {
      give_up "$variable has an unreadable entry '$kind $master $count'"
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      give_up "$variable names $master, which has no LEF"
    }
    dict set kinds $kind [list $master $count]
  }
  return $kinds
}

set templates [dict create spare_kinds [read_kinds spare_kinds] spare_interface_kinds [read_kinds spare_interface_kinds]]
lassign $tie_low tie_master tie_pin

# spares by name: cluster, kind and index
proc spares_of {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
      dict set found $name $inst
    }
  }
  return $found
}

proc name_parts {name} {
  if {[regexp {^spare_(c[0-9]+)_tielo$} $name -> cluster]} {
    return [list $cluster tielo 0]
  }
  if {[regexp {^spare_(c[0-9]+)_([a-z][a-z0-9_]*)_([0-9]+)$} $name -> cluster kind index]} {
    return [list $cluster $kind $index]
  }
  return {}
}

# orientations as DEF names them
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

proc place_text {inst} {
  lassign [$inst getLocation] x y
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  format "(%.3f, %.3f) %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $::def_orients [$inst getOrient]]
}

set layout_spares [spares_of $block]
set reference_spares [spares_of $reference]
if {![dict size $reference_spares]} {
  miss "the reference $reference_def holds no spare cells"
}
if {![dict size $layout_spares]} {
  miss "the layout $layout_def holds no spare cells"
}

# the reference: legal sites, fixed
set rows [dict create]
foreach row [$reference getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
dict for {name inst} $reference_spares {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    miss "$name is [$inst getPlacementStatus] in the reference, not FIXED"
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set legal 0
  if {[dict exists $rows $y]} {
    foreach row [dict get $rows $y] {
      lassign $row x0 x1 orient site
      if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site == 0 && [$inst getOrient] eq $orient} {
        set legal 1
      }
    }
  }
  if {!$legal} {
    miss "$name stands at [place_text $inst] in the reference, which is not a legal site"
  }
}

# the layout against the reference: every spare kept, none added, nothing moved
dict for {name inst} $reference_spares {
  if {![dict exists $layout_spares $name]} {
    miss "$name of the reference is missing from the layout"
    continue
  }
  set placed [dict get $layout_spares $name]
  set master [[$inst getMaster] getName]
  if {[[$placed getMaster] getName] ne $master} {
    miss "$name is a [[$placed getMaster] getName], not the $master of the reference"
  }
  if {[$placed getLocation] ne [$inst getLocation] || [$placed getOrient] ne [$inst getOrient]} {
    miss "$name stands at [place_text $placed], not at [place_text $inst] as in the reference"
  }
  if {[$placed getPlacementStatus] ne "FIRM"} {
    miss "$name is [$placed getPlacementStatus] in the layout, not FIXED"
  }
}
dict for {name inst} $layout_spares {
  if {![dict exists $reference_spares $name]} {
    miss "$name is in the layout but not in the reference"
  }
}

# the used spares must exist and be spares that a change can use
set used [dict create]
dict for {name pins} $listed {
  if {![dict exists $layout_spares $name]} {
    miss "the list of used spares names $name, which is no spare of the layout"
  } elseif {[lindex [name_parts $name] 1] eq "tielo"} {
    miss "the list of used spares names the tie cell $name"
  } else {
    dict set used $name $pins
  }
}

# An unused spare that breaks a rule is reported pin by pin, and once more by name when a list of used spares
# is given, so that a change that forgot to list a spare shows it.
set broken [dict create]

proc rule_break {name text} {
  miss $text
  if {![dict exists $::broken $name]} {
    dict set ::broken $name $text
  }
}

# clusters of the layout
set clusters [dict create]
dict for {name inst} $layout_spares {
  set parts [name_parts $name]
  if {![llength $parts]} {
    miss "cannot read cluster and kind from the spare name $name"
    continue
  }
  lassign $parts cluster kind index
  dict lappend clusters $cluster [list $kind $index $inst]
}

# The nearer template names the differences, so a cluster that lost one cell is reported by that cell's kind.
proc kind_differences {counts template} {
  set differences {}
  foreach kind [lsort -unique [concat [dict keys $counts] [dict keys $template]]] {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set want [expr {[dict exists $template $kind] ? [lindex [dict get $template $kind] 1] : 0}]
    if {$have != $want} {
      lappend differences "$have $kind, not $want"
    }
  }
  return $differences
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc net_text {name} {
  expr {$name eq "-" ? "open" : "on $name"}
}

set flops {}
set used_flops {}
set template_use [dict create spare_kinds 0 spare_interface_kinds 0]
set cluster_templates [dict create]
dict for {cluster members} $clusters {
  set counts [dict create]
  set tie ""
  foreach member $members {
    lassign $member kind index inst
    if {$kind eq "tielo"} {
      set tie $inst
    } else {
      dict incr counts $kind
    }
  }
  set best ""
  foreach {template_name template} $templates {
    set differences [kind_differences $counts $template]
    if {$best eq "" || [llength $differences] < [llength $best_differences]} {
      set best $template_name
      set best_differences $differences
    }
  }
  if {[llength $best_differences]} {
    miss "cluster $cluster holds [join $best_differences {; }] as $best gives"
  } else {
    dict incr template_use $best
  }
  dict set cluster_templates $cluster $best
  set template [dict get $templates $best]

  # tie cell and tie net
  set tie_net_name spare_${cluster}_low
  set tie_net [$block findNet $tie_net_name]
  if {$tie eq ""} {
    miss "cluster $cluster has no tie cell spare_${cluster}_tielo"
  } elseif {[[$tie getMaster] getName] ne $tie_master} {
    miss "spare_${cluster}_tielo is a [[$tie getMaster] getName], not $tie_master"
  } else {
    set output [$tie findITerm $tie_pin]
    if {[$output getNet] eq "NULL" || [[$output getNet] getName] ne $tie_net_name} {
      miss "spare_${cluster}_tielo/$tie_pin does not drive $tie_net_name"
    }
  }
  if {$tie_net eq "NULL"} {
    miss "cluster $cluster has no tie net $tie_net_name"
  }

  # pins of each spare
  set tied [dict create]
  foreach member $members {
    lassign $member kind index inst
    set name [$inst getName]
    set master [$inst getMaster]
    if {$kind eq "tielo"} {
      continue
    }
    if {![dict exists $template $kind]} {
      miss "$name is of kind $kind, which $best does not hold"
      continue
    }
    lassign [dict get $template $kind] wanted_master count
    if {[$master getName] ne $wanted_master} {
      miss "$name is a [$master getName], not the $wanted_master that $best gives for $kind"
      continue
    }
    if {$index >= $count} {
      miss "$name is number $index of kind $kind, beyond the $count that $best gives"
    }
    set flop [expr {[$master findMTerm SI] ne "NULL"}]

    # a used spare: exactly the connections of the list
    if {[dict exists $used $name]} {
      set pins [dict get $used $name]
      set inputs [signal_pins $master INPUT]
      set all [concat $inputs [signal_pins $master OUTPUT] [signal_pins $master INOUT]]
      set unchanged [expr {!$flop}]
      foreach pin $all {
        if {[net_name [[$inst findITerm $pin] getNet]] ne [expr {$pin in $inputs ? $tie_net_name : "-"}]} {
          set unchanged 0
        }
      }
      if {$unchanged} {
        miss "used spare $name is connected as an unused one"
      }
      foreach pin $all {
        if {![dict exists $pins $pin]} {
          miss "the list of used spares gives no net for $pin of $name"
          continue
        }
        set wanted [dict get $pins $pin]
        set have [net_name [[$inst findITerm $pin] getNet]]
        if {$have ne $wanted} {
          miss "$pin of used spare $name is [net_text $have], not [net_text $wanted] as the list of used spares gives"
        }
        if {$wanted eq $tie_net_name} {
          dict set tied "$name/$pin" 1
        }
      }
      dict for {pin net} $pins {
        if {$pin ni $all} {
          miss "the list of used spares gives pin $pin of $name, which [$master getName] does not have"
        }
      }
      if {$flop} {
        lappend used_flops [list $inst $tie_net_name]
      }
      continue
    }

    set inputs [expr {$flop ? {D} : [signal_pins $master INPUT]}]
    foreach pin $inputs {
      set net [[$inst findITerm $pin] getNet]
      dict set tied "$name/$pin" 1
      if {$net eq "NULL"} {
        rule_break $name "input $pin of $name is open, not on $tie_net_name"
      } elseif {[$net getName] ne $tie_net_name} {
        rule_break $name "input $pin of $name is on [$net getName], not on $tie_net_name"
      }
    }
    if {$flop} {
      lappend flops $inst
      continue
    }
    foreach pin [concat [signal_pins $master OUTPUT] [signal_pins $master INOUT]] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        rule_break $name "output $pin of $name is on net [$net getName]"
      }
    }
  }

  # the tie net reaches the tied inputs of its own cluster and nothing else
  if {$tie_net ne "NULL"} {
    foreach bterm [$tie_net getBTerms] {
      miss "tie net $tie_net_name reaches port [$bterm getName]"
    }
    foreach iterm [$tie_net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin eq "spare_${cluster}_tielo/$tie_pin" || [dict exists $tied $pin]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        miss "tie net $tie_net_name has another driver, $pin"
      } else {
        miss "tie net $tie_net_name has another load, $pin"
      }
    }
  }
}

# Clock, scan enable and scan input are followed back to their source, through the cells that may stand
# between: clock buffers and inverters for CLK, buffers for SE (an inverter would invert the enable), and
# buffers, inverters and hold buffers for SI. The result is {port NAME}, {pin ITERM} or {fault TEXT}.
proc drivers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

proc source_of {iterm passing} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list fault "an open input"]
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      return [list fault "net [$net getName] with [llength $found] drivers"]
    }
    lassign [lindex $found 0] type object
    if {$type eq "port"} {
      return [lindex $found 0]
    }
    set inst [$object getInst]
    set input [$inst findITerm A]
    if {![regexp $passing [[$inst getMaster] getName]] || $input eq "NULL"} {
      return [lindex $found 0]
    }
    set net [$input getNet]
  }
  return [list fault "more than 64 stages"]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_text {iterm} {
  format "%s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
}

proc source_text {found} {
  lassign $found type object
  switch -- $type {
    port { return "port $object" }
    pin { return [pin_text $object] }
    default { return $object }
  }
}

proc scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"}
}

# loads reached from a net through buffers, inverters and hold buffers
proc chain_loads {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [drivers $net]] != 1} {
      lappend found [list fault "net [$net getName] with [llength [drivers $net]] drivers"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      lappend found [list pin $iterm]
    }
  }
  return $found
}

proc scan_link {load} {
  lassign $load type object
  if {$type ne "pin"} {
    return 0
  }
  set pin [[$object getMTerm] getName]
  set inst [$object getInst]
  expr {($pin eq "SI" && [scan_flop $inst]) || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])}
}

proc chained {found} {
  lassign $found type object
  expr {($type eq "port" && [string match {scan_in\[*\]} $object]) \
    || ($type eq "pin" && [[$object getMTerm] getName] eq "QN" && [scan_flop [$object getInst]])}
}

# chain neighbours by name alone, since a neighbour may have changed flavour since placement
proc link_name {found} {
  lassign $found type object
  switch -- $type {
    port { return "port $object" }
    pin { return [pin_name $object] }
    default { return $object }
  }
}

proc scan_links {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return {}
  }
  set links {}
  foreach load [chain_loads [$iterm getNet]] {
    if {[scan_link $load]} {
      lappend links $load
    }
  }
  return $links
}

foreach inst $flops {
  set name [$inst getName]

  set found [source_of [$inst findITerm CLK] {^(BUF|INV|CKINV)}]
  if {$found ne {port clk}} {
    rule_break $name "CLK of $name is driven by [source_text $found], not by port clk through clock buffers and inverters"
  }

  set found [source_of [$inst findITerm SE] {^BUF}]
  if {$found ne {port scan_en}} {
    rule_break $name "SE of $name is driven by [source_text $found], not by port scan_en through buffers"
  }

  set found [source_of [$inst findITerm SI] {^(BUF|INV|HB)}]
  if {![chained $found]} {
    rule_break $name "SI of $name is driven by [source_text $found], not by a scan flop's QN or a scan_in port"
  }

  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    rule_break $name "QN of $name is open, not on a scan chain"
    continue
  }
  set links 0
  foreach load [chain_loads [$output getNet]] {
    if {[scan_link $load]} {
      incr links
      continue
    }
    rule_break $name "QN of $name reaches [source_text $load], which is no scan input"
  }
  if {$links != 1} {
    rule_break $name "QN of $name reaches $links scan inputs, not one"
  }
}

# A used flip-flop keeps its clock, scan enable and place in the chain: its SI follows and its QN leads to the
# same chain neighbours as in the reference. Only D leaves the tie net, and QN gains functional loads.
foreach entry $used_flops {
  lassign $entry inst tie_net_name
  set name [$inst getName]
  set original [$reference findInst $name]

  set found [source_of [$inst findITerm CLK] {^(BUF|INV|CKINV)}]
  if {$found ne {port clk}} {
    miss "CLK of used flip-flop $name is driven by [source_text $found], not by port clk through clock buffers and inverters"
  }

  set found [source_of [$inst findITerm SE] {^BUF}]
  if {$found ne {port scan_en}} {
    miss "SE of used flip-flop $name is driven by [source_text $found], not by port scan_en through buffers"
  }

  set found [source_of [$inst findITerm SI] {^(BUF|INV|HB)}]
  if {![chained $found]} {
    miss "SI of used flip-flop $name is driven by [source_text $found], not by a scan flop's QN or a scan_in port"
  } elseif {$original ne "NULL"} {
    set before [source_of [$original findITerm SI] {^(BUF|INV|HB)}]
    if {[link_name $found] ne [link_name $before]} {
      miss "SI of used flip-flop $name follows [link_name $found], not [link_name $before] as in the reference"
    }
  }

  if {[net_name [[$inst findITerm D] getNet]] eq $tie_net_name} {
    miss "D of used flip-flop $name is still on its tie net $tie_net_name"
  }

  set output [$inst findITerm QN]
  set links [scan_links $output]
  set functional 0
  if {[$output getNet] ne "NULL"} {
    foreach load [chain_loads [$output getNet]] {
      if {[lindex $load 0] eq "fault"} {
        miss "QN of used flip-flop $name reaches [source_text $load]"
      } elseif {![scan_link $load]} {
        incr functional
      }
    }
  }
  if {[llength $links] != 1} {
    miss "QN of used flip-flop $name reaches [llength $links] scan inputs, not one"
  } elseif {$original ne "NULL"} {
    set before [scan_links [$original findITerm QN]]
    if {[llength $before] == 1 && [link_name [lindex $links 0]] ne [link_name [lindex $before 0]]} {
      miss "QN of used flip-flop $name leads to [link_name [lindex $links 0]], not to [link_name [lindex $before 0]] as in the reference"
    }
  }
  if {!$functional} {
    miss "QN of used flip-flop $name reaches no functional load"
  }
}

# spares that break a rule of an unused spare but are not in the list
if {$used_path ne ""} {
  dict for {name text} $broken {
    miss "$name is connected otherwise than an unused spare may be ($text), but is not in the list of used spares"
  }
}

# dont_touch as the spare stage set it: gates, tie cells and tie nets on, flip-flops off
# A used spare may have lost it, and so may a tie net that gave up a pin to the change.
if {$dont_touch_path ne ""} {
  dict for {name inst} $layout_spares {
    if {![dict exists $dont_touch inst $name]} {
      miss "the dont_touch table has no entry for $name"
      continue
    }
    set flag [dict get $dont_touch inst $name]
    if {[dict exists $used $name]} {
      continue
    }
    set flop [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
    if {$flop && $flag} {
      miss "unused flip-flop $name is dont_touch, which the spare stage leaves off"
    } elseif {!$flop && !$flag} {
      miss "unused spare $name is not dont_touch"
    }
  }
  dict for {name flag} [dict get $dont_touch inst] {
    if {![dict exists $layout_spares $name]} {
      miss "the dont_touch table names instance $name, which is no spare of the layout"
    }
  }

  set tie_nets [dict create]
  foreach cluster [dict keys $clusters] {
    set net [$block findNet spare_${cluster}_low]
    if {$net ne "NULL"} {
      dict set tie_nets [$net getName] $net
    }
  }
  dict for {name net} $tie_nets {
    if {![dict exists $dont_touch net $name]} {
      miss "the dont_touch table has no entry for tie net $name"
      continue
    }
    if {[dict get $dont_touch net $name]} {
      continue
    }
    set kept [lmap iterm [$net getITerms] { pin_name $iterm }]
    set lost {}
    set original [$reference findNet $name]
    if {$original ne "NULL"} {
      foreach iterm [$original getITerms] {
        if {[pin_name $iterm] ni $kept} {
          lappend lost [pin_name $iterm]
        }
      }
    }
    if {![llength $lost]} {
      miss "tie net $name is not dont_touch, though it kept every pin of the reference"
    }
  }
  dict for {name flag} [dict get $dont_touch net] {
    if {![dict exists $tie_nets $name]} {
      miss "the dont_touch table names net $name, which is no spare tie net of the layout"
    }
  }
}

# clusters against the table of roles: grid and reach clusters full, the others doubled for their group
if {[catch {source flow/spare_groups.tcl} message]} {
  give_up "cannot find the interface registers: $message"
}
dict for {cluster template} $cluster_templates {
  if {![dict exists $roles $cluster]} {
    miss "cluster $cluster is not in $table_path"
    continue
  }
  set role [dict get $roles $cluster]
  if {$role in {grid reach}} {
    set wanted spare_kinds
  } elseif {[dict exists $interface_groups $role]} {
    set wanted spare_interface_kinds
  } else {
    miss "cluster $cluster has the role $role in $table_path, which is no interface group"
    continue
  }
  if {$template ne $wanted} {
    miss "cluster $cluster of role $role holds the kinds of $template, not of $wanted"
  }
}
dict for {cluster role} $roles {
  if {![dict exists $clusters $cluster]} {
    miss "cluster $cluster of $table_path has no cells in the layout"
  }
}

# Every register of an interface group lies within spare_reach of a doubled cluster of its own group. A
# cluster's centre is the mean of its cells' centres.
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set centres [dict create]
dict for {cluster members} $clusters {
  set xs [lmap member $members { lindex [centre [lindex $member 2]] 0 }]
  set ys [lmap member $members { lindex [centre [lindex $member 2]] 1 }]
  dict set centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set reach_lines {}
dict for {group registers} $interface_groups {
  set own [lsort [lmap cluster [dict keys [dict filter $roles value $group]] {
    if {![dict exists $centres $cluster] || [dict get $cluster_templates $cluster] ne "spare_interface_kinds"} {
      continue
    }
    set cluster
  }]]
  if {![llength $own]} {
    miss "no doubled cluster of the layout has the role $group"
    continue
  }
  set farthest ""
  foreach inst $registers {
    lassign [centre $inst] x y
    set nearest ""
    foreach cluster $own {
      lassign [dict get $centres $cluster] cluster_x cluster_y
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
      }
    }
    set name [string map {\\ {}} [$inst getName]]
    if {$nearest_distance > $spare_reach} {
      miss [format "%s of %s stands %.1f um from %s, the nearest doubled cluster of its group, beyond %.0f um" \
        $name $group $nearest_distance $nearest $spare_reach]
    }
    if {$farthest eq "" || $nearest_distance > [lindex $farthest 1]} {
      set farthest [list $name $nearest_distance $nearest]
    }
  }
  lappend reach_lines [format "spare check: %s, %d registers, %d doubled %s (%s), farthest %s at %.1f um from %s" \
    $group [llength $registers] [llength $own] [expr {[llength $own] == 1 ? "cluster" : "clusters"}] [join $own { }] \
    {*}$farthest]
}

# used spares with their connections
dict for {name pins} $used {
  set inst [dict get $layout_spares $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend connections "[[$iterm getMTerm] getName] [net_name [$iterm getNet]]"
  }
  puts "spare check: used $name ([[$inst getMaster] getName]): [join $connections {, }]"
}

puts [format "spare check: %d clusters (%d of spare_kinds, %d of spare_interface_kinds), %d spare cells, %d flip-flops traced" \
  [dict size $clusters] [dict get $template_use spare_kinds] [dict get $template_use spare_interface_kinds] \
  [dict size $layout_spares] [expr {[llength $flops] + [llength $used_flops]}]]
if {$used_path ne ""} {
  puts "spare check: [dict size $used] used spares of $used_path, every other spare held to the rules of an unused one"
}
if {$dont_touch_path ne ""} {
  puts [format "spare check: dont_touch of %d spares and %d tie nets from %s" \
    [dict size [dict get $dont_touch inst]] [dict size [dict get $dont_touch net]] $dont_touch_path]
} else {
  puts "spare check: dont_touch not checked, no table given"
}
foreach line $reach_lines {
  puts $line
}
puts "spare check: layout $layout_def, reference $reference_def, roles $table_path"
if {$misses} {
  puts "spare check: FAIL, $misses [expr {$misses == 1 ? {miss} : {misses}}]"
  exit 1
}
puts "spare check: pass"
exit 0
