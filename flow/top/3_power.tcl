# Top taps and power grid

set level top
source $::env(FLOW_ROOT)/common/open.tcl

read_views $corners
open_stage 2_scan_swap

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between tiles stay plain, so the endcaps that the row pieces there get are removed
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $tap_cell
        && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "floorplan: $removed taps and endcaps taken out of the tile channels"

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails and M5/M6 straps as in the tile, M7 straps across the tiles, M8/M9 mesh on top
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
  -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the cut spacing rules, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Tiles: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name tiles -macro -cells mld_tile -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# SRAMs: a dense grid of their own from their M4 supply pins up to the M8 straps
# A 64x28 SRAM draws about 5.6 mA through a 14.6 x 6 um outline. With the core's
# straps it hung on three M5 straps, one pair of V5 cuts and one M7 strap, and its
# own supply path took over half of a 3.4% drop.
define_pdn_grid -name srams -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_stripe -grid srams -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing \
  -pitch $sram_m6_pitch -offset $sram_m6_offset
add_pdn_stripe -grid srams -layer M7 -width $sram_m7_width -spacing $sram_m7_spacing \
  -pitch $sram_m7_pitch -offset $sram_m7_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power
