# mld_top layout settings, by stage

# Run
set threads 8
set corners {ss ff}
set tile_abstract_dir $::env(FLOW_TILE_ABSTRACT)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set macro_lefs [list $tile_abstract_dir/mld_tile.lef]
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
foreach corner $corners {
  set macro_liberty($corner) [list $tile_abstract_dir/mld_tile_$corner.lib]
  foreach master $macro_masters {
    lappend macro_liberty($corner) $platform_dir/lib/NLDM/$master.lib
  }
}

# Floorplan
set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M7
set tile_pattern u_tile*
set tile_count 8
set tile_channel 10.8
set spine_height 16.2
set east_block_width 32.4
set output_pattern u_out.*
set trigger_pattern u_pathmem.read_*

# Macros
set macro_halo 2.0
set r_sram_pattern u_rbuf.u_ram*.u_macro
set z_sram_pattern u_zbuf.u_ram.u_macro
set path_sram_pattern u_pathmem.u_ram*.u_macro
set sram_channel 8.1
set west_logic_width 8.1
set path_pair_gap 8.1
set macro_orient {mld_tile N fakeram_256x* FN fakeram7_64x28 {N FN}}
set macro_pins_face {fakeram_256x* east u_pathmem.u_ram*[02468].u_macro east u_pathmem.u_ram*[13579].u_macro west}

# Pins
set side_pin_layer M4
set north_pin_layer M5
set pin_length 0.240
set west_pin_order {r_valid r_ready r_data z_valid z_ready z_data}
set east_pin_order {out_valid out_tag out_data}
set tile_scan_pin_layer M3
set tile_scan_chains 4
set north_pin_order {rst_n scan_en scan_in clk scan_out hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}
set pin_sides {west {r_* z_*} east {out_*} north {clk rst_n hclk hresetn ahb_* scan_*}}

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
set strap_m7_width 0.544
set strap_m7_spacing 0.192
set strap_m7_pitch 10.8
set strap_m7_offset 2.0
set strap_m8_width 1.6
set strap_m8_spacing 1.04
set strap_m8_pitch 10.0
set strap_m8_offset 5.0
set strap_m9_width 1.6
set strap_m9_spacing 1.04
set strap_m9_pitch 10.0
set strap_m9_offset 5.0
set cut_pitch_m6_m7 0.078
set sram_m5_width 0.312
set sram_m5_spacing 0.096
set sram_m5_pitch 2.16
set sram_m5_offset 0.3
set sram_m6_width 0.288
set sram_m6_spacing 0.096
set sram_m6_pitch 2.16
set sram_m6_offset 0.3
set sram_m7_width 0.544
set sram_m7_spacing 0.192
set sram_m7_pitch 4.32
set sram_m7_offset 1.0
set cut_pitch_m8_m9 0.114
set power_pin_layer M9

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synchronizer first stages: each stands in its chain just ahead of its second
# stage, so that it drives only its synchronizer's path and ends no chain
set scan_sync_first {*sync_stage1_q*}
set scan_enable_port scan_en
set scan_chains {clk {32 33 34} hclk {35}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_balance 0.10
set scan_tree_leaf_fanout 24
set scan_tree_leaf_cell BUFx4f_ASAP7_75t_L
set scan_tree_fanout 12
set scan_tree_cell BUFx12f_ASAP7_75t_L

# Spare cells
# A grid of 12 columns and 4 rows over the core keeps each square of which a
# tenth is free for cells and that holds 20 cells of logic or more: the R and z buffer block at the west end, the
# spine and path memory row along the north, and the east block with the
# output. Logic left more than spare_reach from every group, such as the port
# buffers along the north edge, gets a group of its own; the reach leaves room
# for the cells that later stages add (up to 4 um more). At 34 um two more
# groups took the share to 2.03%. RVT for low leakage; the flops are the
# top's own scan flop. The kit has no two-input multiplexer, so an AO22 with
# the group's inverter serves as one.
set spare_grid {12 4}
set spare_min_free 0.1
set spare_min_logic 20
set spare_reach 35
set spare_row_cells 6
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_clocks {dff clk hdff hclk}
set spare_cells {
  dff SDFHx1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4f_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
}
# Extra cells where the two metal-only changes of the 1.1 GHz grade ran
# short. By the AHB-Lite registers and the crossing they left one hclk flop
# and no OAI21, so the two groups there take three hclk flops, a second clk
# flop and a second OAI21 and NOR2 each. The east end had no flop, NOR2 or
# AO22 left, so the two groups by the output take two more flops, a NOR2 and
# an AO22 each.
set spare_extras {
  {{u_ahb_regs.* u_cfg_cdc.*} 2 {dff SDFHx1_ASAP7_75t_R 1 hdff SDFHx1_ASAP7_75t_R 3 oai OAI21x1_ASAP7_75t_R 1 nor2 NOR2x1_ASAP7_75t_R 1}}
  {{u_out.*} 2 {dff SDFHx1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 1 mux2 AO22x1_ASAP7_75t_R 1}}
}

# Placement
set place_density 0.55
set utilization_max 0.60

# Repair
# The resizer counts the macros into its utilization, so its limit stands above the cells' own
set repair_max_utilization 90
set setup_margin 0.0
set slew_margin 10
# Spine wires get a repeater at least every 100 um
set repair_max_wire_length 100
set cap_margin 10

# Reports
set wns_target_ps 0

# Clock tree
# The trunk runs along the spine on M6 and drops to the tiles on M7
set clock_wire_layer M6
set clock_routing_layers M6-M7
# SLVT buffers, as in the tiles, for a shorter tree with less on-chip variation
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_leaf_fanout 24
set path_sram_clock_advance 1
# The buffer that then drives the path SRAMs' clocks stands at least this far
# below their row (um). In a gap of the row, and in the first row under the
# halo, its own current dropped VDD or VSS by 2.2% at sign-off; here the worst
# drop is at the SRAMs, 1.89%.
set path_sram_clock_clearance 4.0
# Tiles against the top's registers. Flat timing counts the port budgets from
# the mean clock arrival over every register, the tiles' included, and the
# tree builder balances a tile by its view's latest register, which left the
# tiles 1 to 19 ps before the top's registers at SS and 11 to 28 ps at FF.
# After the tree, each tile whose registers come more than the tolerance
# before the target at SS gets the chain of SLVT buffers, fed from its own tree
# net or the net above, that brings them nearest to it. A tile's registers see
# the clock this long after its clk pin, on average and midway between early
# and late (ps, from flat timing of the tile's routed netlist in the top). The
# target stands after the top's registers' mean because the routed top, timed
# by sign-off's timer, reads the top's registers later than the tree stage's
# estimate does. The tiles' own trees are a larger share of gate delay than the
# top's, so they come earlier at FF than at SS; the west inputs' constraints
# in layout give them the hold for it.
set tile_register_clock_latency {ss 215.2 ff 138.2}
set tile_clock_balance_corner ss
set tile_clock_balance_target 8
set tile_clock_balance_tolerance 3
set tile_clock_balance_passes 2
set tile_clock_delay_chains {
  {}
  {BUFx2_ASAP7_75t_SL}
  {BUFx3_ASAP7_75t_SL}
  {BUFx4f_ASAP7_75t_SL}
  {BUFx6f_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
  {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
}

# Repair after the tree
set post_cts_setup_margin 5
set hold_margin 5
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_max_buffer_percent 60
# A redundant hold cell is removed only where the path keeps this much, because
# the spine and SRAM nets read up to 10 ps kinder at global route than extracted
set hold_recover_margin 15
# A hold cell goes one size down where its path keeps this much: the west
# inputs into the SRAMs, padded by whole delay cells, otherwise kept 30 to 40
# ps of hold at FF and no setup at SS.
set hold_downsize_margin 10

# The ECO stage holds data slews to 95% of the cells' 320 ps limit
set eco_max_transition 304

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Global route
# Repair after global route keeps 10 ps of setup, as in the tile: sign-off
# read a west input into the z SRAM 6.7 ps worse than the routed flow did.
set global_route_adjustment 0.25
set route_setup_margin 10
set route_start_wns_ps -20

# Detailed route
set route_drc_report drc.rpt
