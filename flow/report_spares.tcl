proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach variable {REPORT_DEF REPORT_SPEF SPARE_TABLE REPORT_OUT REPORT_LEFS REPORT_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(REPORT_DEF) $::env(REPORT_SPEF) $::env(SPARE_TABLE) {*}$::env(REPORT_LEFS) {*}$::env(REPORT_LIBS)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}
set ::env(BUILD_DIR) [file dirname $::env(REPORT_DEF)]
source flow/settings.tcl
source flow/spare_lists.tcl

# spares that a metal-only change uses, where it gives its list
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used_names {}
if {$used_path ne "" && [catch {dict keys [read_used_spares $used_path]} used_names]} {
  fail $used_names
}

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc flavour {master} {
  switch -glob -- $master {
    *_SL { return SLVT }
    *_L { return LVT }
    *_R { return RVT }
    default { return other }
  }
}

proc value_or {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}

# clusters of the spare stage and their roles
set channel [open $::env(SPARE_TABLE)]
set header [gets $channel]
if {$header ne "cluster\trole\tx\ty"} {
  fail "$::env(SPARE_TABLE) does not begin with the spare table's header"
}
set roles [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![regexp {^c[0-9]+$} [lindex $fields 0]] || ![string is double -strict [lindex $fields 2]]
      || ![string is double -strict [lindex $fields 3]]} {
    fail "cannot read '$line' in $::env(SPARE_TABLE)"
  }
  dict set roles [lindex $fields 0] [lindex $fields 1]
}
close $channel

# spares and the cells counted beside them
# Counted: every instance of the layout but filler and decap cells (CLASS CORE SPACER) and tap cells (CLASS CORE
# WELLTAP). Memories, tie cells, clock, hold and repair buffers are counted.
set kinds [dict create {*}[concat {*}[lmap {kind master count} $spare_kinds { list $kind [list $master $count] }]]]
set clusters [dict create]
set spares {}
set functional {}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr counted
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {![$master isBlock]} {
      lappend functional $inst
    }
    continue
  }
  if {[regexp {^spare_(c[0-9]+)_tielo$} $name -> cluster]} {
    set kind tielo
  } elseif {![regexp {^spare_(c[0-9]+)_([a-z][a-z0-9_]*)_[0-9]+$} $name -> cluster kind]} {
    fail "cannot read cluster and kind from $name"
  }
  lappend spares [list $inst $cluster $kind]
  dict lappend clusters $cluster [list $inst $kind]
}
if {![llength $spares]} {
  fail "$::env(REPORT_DEF) holds no spare cells"
}
set used [dict create]
foreach name $used_names {
  set inst [$block findInst $name]
  set index [lsearch -exact -index 0 $spares $inst]
  if {$inst eq "NULL" || $index < 0} {
    fail "the list of used spares names $name, which is no spare of $::env(REPORT_DEF)"
  }
  lassign [lindex $spares $index] inst cluster kind
  if {$kind eq "tielo"} {
    fail "the list of used spares names the tie cell $name"
  }
  dict set used $name [list $cluster $kind]
}

# cluster centres as the stage takes them, the mean of its cells' centres; a cluster is full when it holds at
# least the kinds and counts of spare_kinds
set centres [dict create]
set full {}
dict for {cluster members} $clusters {
  if {![dict exists $roles $cluster]} {
    fail "cluster $cluster of the layout is not in $::env(SPARE_TABLE)"
  }
  set sum_x 0.0
  set sum_y 0.0
  set counts [dict create]
  foreach member $members {
    lassign $member inst kind
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict lappend counts $kind [[$inst getMaster] getName]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set complete [dict exists $counts tielo]
  dict for {kind entry} $kinds {
    lassign $entry master count
    if {![dict exists $counts $kind] || [llength [lsearch -all -exact [dict get $counts $kind] $master]] < $count} {
      set complete 0
    }
  }
  if {$complete} {
    lappend full $cluster
  }
}
dict for {cluster role} $roles {
  if {![dict exists $clusters $cluster]} {
    fail "cluster $cluster of $::env(SPARE_TABLE) has no cells in the layout"
  }
}

proc nearest_full {x y} {
  set best ""
  foreach cluster $::full {
    lassign [dict get $::centres $cluster] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  return $best
}

# leakage of each master from the typical Liberty: the leakage_power groups without a when condition, summed
# over the supply pins, since these files give no cell_leakage_power
set leakage [dict create]
set masters [lsort -unique [lmap spare $spares { [[lindex $spare 0] getMaster] getName }]]
foreach lib $::env(REPORT_LIBS) {
  set channel [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {leakage_power_unit\s*:\s*"?1([pnu]W)"?} $text -> unit]} {
    continue
  }
  set scale [dict get {pW 1e-3 nW 1.0 uW 1e3} $unit]
  foreach master $masters {
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set sum 0.0
    set found 0
    foreach {group content} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^{}]*)\}} $body] {
      if {[regexp {\mwhen\s*:} $content] || ![regexp {\mvalue\s*:\s*"?([-0-9.eE+]+)} $content -> value]} {
        continue
      }
      set sum [expr {$sum + $value * $scale}]
      set found 1
    }
    if {$found} {
      dict set leakage $master $sum
    }
  }
}
foreach master $masters {
  if {![dict exists $leakage $master]} {
    fail "no leakage without a condition for $master in the typical Liberty"
  }
}

# registers of the interface groups, as the spare stage finds them
source flow/spare_groups.tcl

# registers by their RTL names: synthesis appends the register kind after a dollar sign
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set mark [string first {$_} $name]
  if {$mark > 0 && [is_flop $inst]} {
    dict set registers [string range $name 0 [expr {$mark - 1}]] $inst
  }
}

set out [open $::env(REPORT_OUT) w]
puts $out "Spare cells of $::env(REPORT_DEF)"
puts $out ""

# clusters by role
puts $out "Clusters by role"
set by_role [dict create]
dict for {cluster role} $roles {
  dict incr by_role $role
}
foreach role [lsort [dict keys $by_role]] {
  puts $out [format "  %-22s %4d" $role [dict get $by_role $role]]
}
puts $out [format "  %-22s %4d (%d of them full)" total [dict size $clusters] [llength $full]]
puts $out ""

# cells by kind and flavour
puts $out "Spare cells by kind and flavour"
puts $out "  Area from the LEF size. Leakage from the typical Liberty: the leakage_power groups without a when condition,"
puts $out "  summed over the supply pins, since the files give no cell_leakage_power."
puts $out [format "  %-10s %-22s %-6s %6s %10s %12s %12s" kind master flavour cells area_um2 leak_nW_each leak_nW]
set rows [dict create]
foreach spare $spares {
  lassign $spare inst cluster kind
  set master [[$inst getMaster] getName]
  dict lappend rows [list $kind $master] $inst
}
set total_area 0.0
set total_leakage 0.0
set by_flavour [dict create]
foreach key [lsort -index 0 [dict keys $rows]] {
  lassign $key kind master
  set count [llength [dict get $rows $key]]
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$count * [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
  set each [dict get $leakage $master]
  set total_area [expr {$total_area + $area}]
  set total_leakage [expr {$total_leakage + $count * $each}]
  set vt [flavour $master]
  dict set by_flavour $vt [list [expr {[lindex [value_or $by_flavour {0 0} $vt] 0] + $count}] \
    [expr {[lindex [value_or $by_flavour {0 0} $vt] 1] + $area}]]
  puts $out [format "  %-10s %-22s %-6s %6d %10.2f %12.3f %12.2f" $kind $master $vt $count $area $each [expr {$count * $each}]]
}
puts $out [format "  %-10s %-22s %-6s %6d %10.2f %12s %12.2f" total "" "" [llength $spares] $total_area "" $total_leakage]
foreach vt [lsort [dict keys $by_flavour]] {
  lassign [dict get $by_flavour $vt] count area
  puts $out [format "  %-10s %-22s %-6s %6d %10.2f" $vt "" "" $count $area]
}
puts $out ""

# spares used by a change, and what is left
if {$used_path ne ""} {
  puts $out "Spares used by the change, from $used_path"
  puts $out [format "  %-8s %-22s %-10s %5s  %s" cluster role kind used cells]
  set by_cluster [dict create]
  dict for {name entry} $used {
    dict lappend by_cluster $entry $name
  }
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $by_cluster]]] {
    lassign $key cluster kind
    set names [lsort [dict get $by_cluster $key]]
    puts $out [format "  %-8s %-22s %-10s %5d  %s" $cluster [dict get $roles $cluster] $kind [llength $names] [join $names {, }]]
  }
  puts $out [format "  %-8s %-22s %-10s %5d" total "" "" [dict size $used]]
  set by_kind [dict create]
  dict for {name entry} $used {
    dict incr by_kind [lindex $entry 1]
  }
  puts $out "  by kind: [join [lmap kind [lsort [dict keys $by_kind]] { format "%s %d" $kind [dict get $by_kind $kind] }] {, }]"
  puts $out ""

  # free and held cells by kind at each interface cluster and over all clusters
  set interface_clusters [lsort [dict keys [dict filter $roles script {cluster role} { expr {$role ni {grid reach}} }]]]
  set held [dict create]
  set free [dict create]
  foreach spare $spares {
    lassign $spare inst cluster kind
    foreach place [list $cluster all] {
      dict incr held [list $place $kind]
      if {![dict exists $used [$inst getName]]} {
        dict incr free [list $place $kind]
      }
    }
  }
  puts $out "Spares left by kind: free of held, at each interface cluster and over all clusters"
  foreach cluster $interface_clusters {
    puts $out [format "  %-8s %s" $cluster [dict get $roles $cluster]]
  }
  set line [format "  %-10s" kind]
  foreach place [concat $interface_clusters all] {
    append line [format " %9s" $place]
  }
  puts $out $line
  foreach {kind master count} $spare_kinds {
    set line [format "  %-10s" $kind]
    foreach place [concat $interface_clusters all] {
      append line [format " %9s" "[value_or $free 0 [list $place $kind]]/[value_or $held 0 [list $place $kind]]"]
    }
    puts $out $line
  }
  puts $out ""
}

# share of the final cell count
set spare_count [llength $spares]
puts $out "Share of the final cells"
puts $out "  Counted: every instance of the layout but filler and decap (CLASS CORE SPACER) and tap cells (CLASS CORE"
puts $out "  WELLTAP). Memories, tie cells, clock, hold and repair buffers are counted, the spare tie cells among the spares."
puts $out [format "  cells with spares      %6d" $counted]
puts $out [format "  cells without spares   %6d" [expr {$counted - $spare_count}]]
puts $out [format "  spare cells            %6d  %.2f%% of the cells with spares, %.2f%% of those without" $spare_count \
  [expr {100.0 * $spare_count / $counted}] [expr {100.0 * $spare_count / ($counted - $spare_count)}]]
puts $out ""

# reach of each unit
# The unit is the instance name up to its first dot, with a bit or copy index dropped (small_table[3] counts as
# small_table); names without a dot (port, clock, hold and repair buffers) are the top level.
set units [dict create]
foreach inst $functional {
  set name [plain_name $inst]
  if {![regexp {^([^.\[]+)(\[[0-9]+\])?\.} $name -> unit]} {
    set unit "top level"
  }
  lassign [centre $inst] x y
  lassign [nearest_full $x $y] cluster distance
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 -1 {} {}]
  }
  lassign [dict get $units $unit] cells beyond largest cell nearest
  incr cells
  if {$distance > $spare_reach} {
    incr beyond
  }
  if {$distance > $largest} {
    set largest $distance
    set cell $name
    set nearest $cluster
  }
  dict set units $unit [list $cells $beyond $largest $cell $nearest]
}
puts $out "Largest distance from a functional cell of each unit to the nearest full cluster"
puts $out "  Metric: Euclidean, from the centre of the cell to the centre of the cluster (the mean of its cells' centres)."
puts $out [format "  %-14s %6s %8s %10s  %-8s %s" unit cells >[format %.0f $spare_reach]_um largest_um cluster cell]
set worst 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells beyond largest cell nearest
  set worst [expr {max($worst, $largest)}]
  puts $out [format "  %-14s %6d %8d %10.1f  %-8s %s" $unit $cells $beyond $largest $nearest $cell]
}
puts $out [format "  largest of all units: %.1f um" $worst]
puts $out ""

# interface groups against twice the change of release 1.1
set change_kinds {sdff 1 inv 5 and4 2 and3 2 and2 2 or2 2 nand2 1 nor2 1 ao22 1 oa21 1}
puts $out "Interface groups: doubled clusters of each group and the spares around each register"
puts $out "  Metric: Euclidean, from the centre of each register to the centre of a cluster (the mean of its cells'"
puts $out "  centres) or of a spare cell. Needed: every register within [format %.0f $spare_reach] um of a doubled cluster of its own"
puts $out "  group, and twice the change of release 1.1 within [format %.0f $spare_reach] um of itself."
if {[dict size $used]} {
  puts $out "  The spares in the list of used spares are left out of the count."
}
dict for {group members} $interface_groups {
  if {![llength $members]} {
    fail "no registers of $group"
  }
  set own [lsort [dict keys [dict filter $roles value $group]]]
  if {![llength $own]} {
    fail "no cluster has the role $group"
  }
  set far -1.0
  foreach inst $members {
    lassign [centre $inst] x y
    set nearest ""
    foreach cluster $own {
      lassign [dict get $centres $cluster] cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $far} {
      set far $nearest_distance
      set far_name [plain_name $inst]
      set far_cluster $nearest
    }
  }
  set places [lmap cluster $own { format "%s at (%.1f, %.1f)" $cluster {*}[dict get $centres $cluster] }]
  puts $out ""
  puts $out [format "  %s: %d registers, %d own %s: %s" $group [llength $members] [llength $own] \
    [expr {[llength $own] == 1 ? "cluster" : "clusters"}] [join $places {, }]]
  puts $out [format "    farthest register from its nearest own cluster: %s, %.1f um from %s" $far_name $far $far_cluster]

  # the same count around every register of the group
  set covered 0
  set uncovered {}
  foreach inst $members {
    lassign [centre $inst] rx ry
    set around [dict create]
    foreach spare $spares {
      lassign $spare spare_inst cluster kind
      lassign [centre $spare_inst] x y
      if {![dict exists $used [$spare_inst getName]] && hypot($x - $rx, $y - $ry) <= $spare_reach} {
        dict incr around $kind
      }
    }
    set enough 1
    foreach {kind count} $change_kinds {
      if {[value_or $around 0 $kind] < 2 * $count} {
        set enough 0
      }
    }
    if {$enough} {
      incr covered
    } else {
      lappend uncovered [list [plain_name $inst] $rx $ry]
    }
  }
  puts $out [format "    registers with twice the change within %.0f um of themselves: %d of %d" $spare_reach $covered [llength $members]]
  foreach item [lrange [lsort -index 0 $uncovered] 0 5] {
    puts $out [format "      without: %s at (%.1f, %.1f)" {*}$item]
  }
  if {[llength $uncovered] > 6} {
    puts $out "      and [expr {[llength $uncovered] - 6}] more"
  }
}
puts $out ""

# the change of release 1.1 mapped onto these spares
# Each cell of the change connects to registers, named as the change script names them, and to other cells of
# the change. Its target is the mean of the registers' centres and of the other cells' targets, repeated until
# the targets settle, as the change placed its cells; registers stand in for the logic that the change tapped
# (the old read-data logic for read_data, the reset tree for the synchronizer's stage_2).
set change {
  eco_request_inverter inv {u_regs.u_request_sync.stage_2} {eco_access_gate}
  eco_address_low_gate and4 {u_regs.acknowledge u_cfg_port.hold_addr[1] u_cfg_port.hold_addr[2] u_cfg_port.hold_addr[3]} {eco_access_gate}
  eco_address_high_gate and4 {u_cfg_port.hold_addr[4] u_cfg_port.hold_addr[5] u_cfg_port.hold_addr[6] u_cfg_port.hold_addr[7]} {eco_access_gate}
  eco_access_gate and3 {} {eco_address_low_gate eco_address_high_gate eco_request_inverter eco_control_write_gate eco_read_id_gate eco_read_bit_1_gate}
  eco_address_0_inverter inv {u_cfg_port.hold_addr[0]} {eco_control_write_gate}
  eco_write_inverter inv {u_cfg_port.hold_we} {eco_control_write_gate}
  eco_control_write_gate and3 {} {eco_access_gate eco_address_0_inverter eco_write_inverter eco_control_hold_inverter eco_predict_disable_mux}
  eco_control_hold_inverter inv {} {eco_control_write_gate eco_predict_disable_mux}
  eco_predict_disable_mux ao22 {u_cfg_port.hold_wdata[1]} {eco_control_write_gate eco_control_hold_inverter predict_disable eco_predict_disable_reset}
  eco_predict_disable_reset nor2 {u_clk_reset_sync.stage_2} {eco_predict_disable_mux predict_disable}
  predict_disable sdff {} {eco_predict_disable_reset eco_predict_disable_mux eco_predict_disable_inverter eco_taken_gate}
  eco_predict_disable_inverter inv {} {predict_disable eco_read_bit_1_gate eco_not_taken_gate}
  eco_read_id_gate nand2 {u_cfg_port.hold_addr[0]} {eco_access_gate eco_read_data_0_gate}
  eco_read_data_0_gate and2 {u_regs.read_data[0]} {eco_read_id_gate}
  eco_read_bit_1_gate oa21 {u_cfg_port.hold_addr[0]} {eco_predict_disable_inverter eco_access_gate eco_read_data_1_gate}
  eco_read_data_1_gate or2 {u_regs.read_data[1]} {eco_read_bit_1_gate}
  eco_taken_gate and2 {u_sum.sum[11] u_sum.prd_taken} {predict_disable}
  eco_not_taken_gate or2 {u_sum.sum[11]} {eco_predict_disable_inverter}
}
set targets [dict create]
for {set pass 0} {$pass < 200} {incr pass} {
  set moved 0.0
  foreach {cell kind named neighbours} $change {
    set xs {}
    set ys {}
    foreach name $named {
      if {![dict exists $registers $name]} {
        fail "no register $name in the layout"
      }
      lassign [centre [dict get $registers $name]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach neighbour $neighbours {
      if {[dict exists $targets $neighbour]} {
        lassign [dict get $targets $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {[dict exists $targets $cell]} {
      lassign [dict get $targets $cell] x y
      set moved [expr {max($moved, hypot($x - [lindex $target 0], $y - [lindex $target 1]))}]
    } else {
      set moved 1e9
    }
    dict set targets $cell $target
  }
  if {$moved < 0.001} {
    break
  }
}
if {$moved >= 0.001} {
  fail "the targets of the change did not settle"
}

# Each cell takes the nearest unused spare of its kind. An LVT copy stands in for an inverter, NAND2 or NOR2
# only where it is nearer than every unused RVT spare of the kind.
set taken [dict create]
dict for {name entry} $used {
  dict set taken [$block findInst $name] 1
}
set distances {}
puts $out "The change of release 1.1 on these spares (cells in the order of the change script)"
if {[dict size $used]} {
  puts $out "  The spares in the list of used spares are taken already and left out."
}
puts $out "  Target: the mean of the registers that the cell connects to and of the targets of the change's other cells"
puts $out "  that it connects to, repeated until settled. Distance: Euclidean, target to the spare's centre."
puts $out [format "  %-30s %-6s %16s  %-24s %8s" cell kind target spare distance]
foreach {cell kind named neighbours} $change {
  lassign [dict get $targets $cell] tx ty
  set best ""
  foreach spare $spares {
    lassign $spare inst cluster spare_kind
    if {$spare_kind ni [list $kind ${kind}_lvt] || [dict exists $taken $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $tx, $y - $ty)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance $spare_kind]
    }
  }
  if {$best eq ""} {
    fail "no unused spare of kind $kind for $cell"
  }
  lassign $best inst distance spare_kind
  dict set taken $inst 1
  lappend distances $distance
  puts $out [format "  %-30s %-6s %16s  %-24s %8.1f%s" $cell $kind [format "(%.1f, %.1f)" $tx $ty] [$inst getName] $distance \
    [expr {$spare_kind ne $kind ? "  (LVT copy, nearer than every RVT one)" : ""}]]
}
puts $out [format "  largest %.1f um, mean %.1f um over %d cells" [tcl::mathfunc::max {*}$distances] \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [llength $distances]]
puts $out ""

# power of the spare instances, an estimate
# The timer takes the typical libraries, the final SPEF and its default activity (0.1 on the inputs, every
# register clocked). The tie outputs are set still, or the default activity would toggle every spare gate. The
# power of the leaf wires that the spare flip-flops load is in their drivers' figures.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
puts $out "Power of the spare instances: estimate"
puts $out "  OpenSTA on $::env(REPORT_DEF) with $::env(REPORT_SPEF), typical libraries, the functional constraints at"
puts $out "  each grade and the default activity (no workload), with the spare tie outputs still. The clock leaf wires"
puts $out "  that the spare flip-flops load are counted with their drivers, not here. Sign-off's power run over the"
puts $out "  workload gives the figures of record: not taken here."
puts $out [format "  %-8s %-12s %12s %12s %12s %12s %12s" grade cells internal_uW switching_uW leakage_uW total_uW block_mW]
foreach {grade period} {bpu_1000 1000 bpu 1250} {
  set ::env(CLK_PERIOD_PS) $period
  read_sdc constraints/bpu_func.sdc
  set_power_activity -pins [get_pins spare_*_tielo/[lindex $tie_low 1]] -activity 0 -duty 0
  set sums [dict create]
  foreach spare $spares {
    lassign $spare inst cluster kind
    set group [expr {$kind eq "sdff" ? "flip-flops" : "gates"}]
    set values [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
    if {[llength $values] != 4} {
      fail "the timer gave no power for [$inst getName]"
    }
    foreach index {0 1 2 3} {
      dict set sums $group $index [expr {[value_or $sums 0.0 $group $index] + [lindex $values $index]}]
      dict set sums all $index [expr {[value_or $sums 0.0 all $index] + [lindex $values $index]}]
    }
  }
  set design [sta::design_power [sta::cmd_scene]]
  foreach group {flip-flops gates all} {
    puts $out [format "  %-8s %-12s %12.3f %12.3f %12.3f %12.3f %12.3f" $grade $group \
      [expr {[dict get $sums $group 0] * 1e6}] [expr {[dict get $sums $group 1] * 1e6}] \
      [expr {[dict get $sums $group 2] * 1e6}] [expr {[dict get $sums $group 3] * 1e6}] [expr {[lindex $design 3] * 1e3}]]
  }
}
puts $out ""
puts $out "Clock power of the spares at each grade from sign-off's power run: not yet run."
close $out
puts "spare report: $::env(REPORT_OUT)"
