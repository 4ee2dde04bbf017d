# Top detailed route on M2 to M7 and antenna check

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl

read_views $corners
open_stage 9_global_route
load_constraints_after_tree $::env(FLOW_SDC)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $reports_dir/$route_drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
report_routed $reports_dir/$route_drc_report $antenna_count

save_stage 10_detailed_route
