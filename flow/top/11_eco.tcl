# Top ECO on the routed database: extracted timing at SS and FF, repair and
# an incremental route where anything fails, then the final views

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl
source $flow_root/common/checks.tcl
source $flow_root/common/eco.tcl

read_views $corners
open_stage 10_detailed_route
load_constraints_after_tree $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

eco_run 3

save_stage 11_eco

# Final views
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_spef $results_dir/final.spef
file delete $results_dir/11_eco.spef

# Extracted timing
report_placed_timing $corners {}
report_clock_skew > $reports_dir/final_skew.rpt
report_utilization
