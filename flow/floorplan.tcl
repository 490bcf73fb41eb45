set start_netlist $::env(BUILD_DIR)/synth/synth.v
source flow/setup.tcl
set ::clock_tree_built 0
read_constraints constraints/bpu_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the scan netlist
set scan_masters [dict create {*}$scan_flops]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_masters [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters [$master getName]]]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core outline
# The height is a whole number of macro grid steps, so that rows, tracks and macro edges share one grid.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {abs($core_height / $macro_grid_y - round($core_height / $macro_grid_y)) > 1e-6} {
  error "core height $core_height um is not a multiple of the macro grid step $macro_grid_y um"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by query
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc place_on_grid {inst x y orient halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set h [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $h $h $h $h
}

# weight tables
# Each table's banks face a shared channel: bank 0 is mirrored so that its pins point east, bank 1 points them west.
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set table_width [expr {2 * $ram_width + $table_channel}]
set tables_width [expr {2 * $table_width + $table_gap}]
set middle_x0 [expr {$core_x0 + [snap [expr {($core_width - $tables_width) * $west_share}] $site_width]}]
set north_y [expr {$core_y0 + [snap [expr {$core_height - $ram_height}] $macro_grid_y]}]
set south_y $core_y0
foreach {table column y} [list 0 0 $north_y 1 1 $north_y 2 0 $south_y 3 1 $south_y] {
  set x [expr {$middle_x0 + [snap [expr {$column * ($table_width + $table_gap)}] $site_width]}]
  set banks [find_macros fakeram_256x64 u_large_$table.u_bank_*.u_sram]
  if {[llength $banks] != 2} {
    error "table $table has [llength $banks] banks"
  }
  place_on_grid [lindex $banks 0] $x $y MY $ram_halo
  place_on_grid [lindex $banks 1] [expr {$x + [snap [expr {$ram_width + $table_channel}] $site_width]}] $y R0 $ram_halo
}

# snapshot register files
# Both stand in the west region with pins to the east, one above the other, around the resolve pins.
set regfile_master [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set regfiles [find_macros fakeregfile_64x64 u_snapshot.u_rf_*.u_rf]
if {[llength $regfiles] != 2} {
  error "found [llength $regfiles] snapshot register files"
}
set regfile_x [expr {$core_x0 + $regfile_inset}]
set regfile_y [expr {$core_y0 + [snap [expr {$core_height * $regfile_center - $regfile_height - $regfile_gap / 2}] $macro_grid_y]}]
foreach inst $regfiles {
  place_on_grid $inst $regfile_x $regfile_y MY $regfile_halo
  set regfile_y [expr {$regfile_y + [snap_up [expr {$regfile_height + $regfile_gap}] $macro_grid_y]}]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# scan flops
source flow/scan.tcl
swap_scan_flops $scan_masters

# power grid
source flow/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# pins
# Every signal pin keeps the place that it had in release 1.0, so the chip's routing to the block stays as it
# is. The plan was made by the pin placer within the edge regions of the floorplan (lookup and resolve west,
# the resolve pins beside the register files, prediction east, the rest north, clk at the middle of the
# north edge) and is written out by make pin-plan.
source flow/pin_plan.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
write_verilog $build_dir/2_floorplan.v
