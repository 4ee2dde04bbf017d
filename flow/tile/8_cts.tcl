# Tile clock tree, then setup and hold repair against the built tree

set level tile
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl
source $flow_root/common/clock.tcl

read_views $corners
open_stage 7_repair_timing
load_constraints $::env(FLOW_SDC)

# The platform's default clock wire value is nearly three times the
# resistance of M5, where the trunk is routed.
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

place_gates_at_sinks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew
report_clock_skew > $reports_dir/cts_skew.rpt

# Port budgets follow the tree from here on, so the constraints are read again
load_constraints_after_tree $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing -setup -setup_margin $post_cts_setup_margin -max_utilization $repair_max_utilization

# The port inputs load their registers directly against a zero hold budget,
# which the tree's derates turn into some 40 ps at thousands of registers.
# The platform's delay cells are freed for this repair alone: they take a
# quarter fewer cells than plain buffers.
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
