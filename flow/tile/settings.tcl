# mld_tile layout settings, by stage

# Run
set threads 8
set corners {ss ff}
set macro_lefs {}
set macro_liberty(ss) {}
set macro_liberty(ff) {}
set macro_liberty(tt) {}

# Floorplan
set core_utilization 0.52
set core_aspect 2.8
# The 1.2 GHz grade keeps release 1.3's outline, which the utilization above
# gave at 909 ps, so the core is fixed at that size (um)
set core_size {57.402 160.920}
# So the utilization follows the cells, and the floorplan check allows 4
# points around the 52% plan in place of 3: 55.0% at 833 ps against 54.8% at
# 909 ps, from the 0.9% larger synthesized area
set core_utilization_tolerance 0.04
set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M6

# Pins
set side_pin_layer M4
set north_pin_layer M5
set pin_length 0.240
set west_prefix west_
set east_prefix east_
set north_pin_order {rst_n scan_en scan_in cfg_threshold cfg_margin clk scan_out path_valid path_slot path_beat path_entry}
set pin_sides {west {west_*} east {east_*} north {clk rst_n scan_* cfg_* path_*}}
set mirrored_prefixes {west_ east_}

# Register file region
set regfile_pattern u_regfile.*
set regfile_region_density 0.40
set regfile_region_max_fraction 0.30
set regfile_region_center 0.45

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.300
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set power_pin_layer M6

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synchronizer first stages: the tile has none
set scan_sync_first {}
set scan_enable_port scan_en
set scan_chains {clk {0 1 2 3}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_balance 0.10
set scan_tree_leaf_fanout 24
set scan_tree_leaf_cell BUFx4f_ASAP7_75t_L
set scan_tree_fanout 12
set scan_tree_cell BUFx12f_ASAP7_75t_L

# Spare cells
# 24 groups in 3 columns and 8 rows, about 19 by 20 um apart, with a group
# added for any logic farther than spare_reach from them. RVT for low
# leakage; the flops are the tile's own scan flop. The kit has no two-input
# multiplexer, so an AO22 with the group's inverter serves as one.
set spare_grid {3 8}
set spare_min_free 0.2
set spare_min_logic 20
set spare_reach 20
set spare_row_cells 6
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# The tile's spare flops have every input tied, clock included, and stay off
# the chains: as sinks of the tree they drew 0.25 mW at TT (16.80 against
# 16.55 mW) with 20 more clock buffers. A change that takes one joins its
# clock to the nearest leaf of the tree in metal. The spares go in after the
# tree, which then stays as it was without them.
set spare_clocks {}
set spare_cells {
  dff SDFHx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4f_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
}
set spare_extras {}

# Placement
set place_density 0.62
set utilization_max 0.65

# Repair
set repair_max_utilization 65
set setup_margin 0.0
set slew_margin 10
set repair_max_wire_length 0
set cap_margin 10

# Reports
set wns_target_ps -45
set regfile_group regfile_read

# Clock tree
set clock_wire_layer M5
set clock_routing_layers M5-M6
# SLVT buffers: at SS they take about 100 ps off an RVT tree of the same shape.
# A 15 ps skew bound with BUFx6f leaves cost 40 more buffers and 0.4 mW at TT.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_leaf_fanout 24

# Repair after the tree
set post_cts_setup_margin 15
set hold_margin 5
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_max_buffer_percent 60
# A redundant hold cell is removed only where the path keeps this much, because
# the global route estimates read up to 3 ps kinder than extraction
set hold_recover_margin 8

# The ECO stage keeps the cells' own slew limit
set eco_max_transition {}

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Global route
set global_route_adjustment 0.25
set route_setup_margin 10
set route_start_wns_ps -20

# Detailed route
set route_drc_report drc.rpt

# Abstract
set abstract_source 11_eco
