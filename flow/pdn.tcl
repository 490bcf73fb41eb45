# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -spacing [dict get $values spacing] -pitch [dict get $values pitch] -offset [dict get $values offset]
}

# core grid
# M8 and M9 carry nothing but the supplies, and the block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 are spread out: the default arrays break the via spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# memory grids
# The macros' supply pins run east to west on M4, so M5 straps cross them. The memory grid climbs to its
# own M7 at a pitch under the narrowest macro and meets the core grid on M8, whatever the macro's place.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
strap memories M5 $macro_m5_strap
strap memories M6 $m6_strap
strap memories M7 $macro_m7_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
