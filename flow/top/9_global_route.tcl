# Top global route, judged for congestion and timing, a repair on the routed
# estimates, and fill before detailed routing

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl
source $flow_root/common/hold.tcl

read_views $corners
open_stage 8_cts
load_constraints_after_tree $::env(FLOW_SDC)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
# The router stops on any overflow that it cannot remove
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
# The port budgets are read again now that the wires have values. Read on the
# bare database, their reference register sat 6 ps early at FF on these
# estimates, and hold repair padded the west inputs by that much.
load_constraints_after_tree $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set_dont_use $dont_use_cells
remove_redundant_hold_cells $hold_recover_margin
downsize_hold_cells $hold_downsize_margin
detailed_placement
check_placement
global_route -end_incremental

filler_placement $filler_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_placed_timing $corners {}
report_utilization
require_setup [lindex $corners 0] $route_start_wns_ps

save_stage 9_global_route
