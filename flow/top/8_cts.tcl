# Top clock trees (clk along the spine to the tiles, the top's flops and the
# SRAMs, hclk on its own), then setup and hold repair against them

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl
source $flow_root/common/clock.tcl
source $flow_root/common/scan.tcl
source $flow_root/common/spares.tcl

read_views $corners
open_stage 7_repair_timing
load_constraints $::env(FLOW_SDC)

# The tiles are sinks with their inner latency from their timing views, so the
# top's flops and the SRAMs are balanced to the tiles' own flops. The SRAMs stay
# on the tree: taken off and hung on the nearest leaf afterwards, they came out
# 150 to 200 ps early where their neighbours sit behind clock gates, and the
# west ports' write data missed setup by 14 ps after the tree.
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
# Spare cells into the free space, their flops as sinks of the tree
insert_spares

place_gates_at_sinks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew
report_clock_skew > $reports_dir/cts_skew.rpt

# The path SRAMs need 50 ps of hold on their inputs, which come straight from
# the write buffer's registers. Clocked ahead of those registers, they take
# that hold from the tree instead of from delay cells.
advance_macro_clocks $path_sram_pattern $path_sram_clock_advance [lindex $clock_buffers end] $path_sram_clock_clearance

# Port budgets follow the tree from here on, so the constraints are read again
load_constraints_after_tree $::env(FLOW_SDC)

# Each tile's registers against the top's registers (settings)
balance_tile_clocks $tile_pattern $tile_clock_balance_corner \
  [dict get $tile_register_clock_latency $tile_clock_balance_corner] $tile_clock_balance_target \
  $tile_clock_balance_tolerance $tile_clock_delay_chains \
  $tile_clock_balance_passes
report_tile_clock_balance $tile_pattern $tile_register_clock_latency

estimate_parasitics -placement
repair_timing -setup -setup_margin $post_cts_setup_margin -max_utilization $repair_max_utilization

# The SRAM inputs need 50 ps of hold. The platform's delay cells are freed for
# this repair alone: they take a quarter fewer cells than plain buffers.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent \
  -max_utilization $repair_max_utilization
set_dont_use $dont_use_cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_placed_timing $corners {}
report_clock_skew >> $reports_dir/cts_skew.rpt
report_utilization

save_stage 8_cts
