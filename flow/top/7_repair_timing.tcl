# Top setup repair at the slow corner and placed timing

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl

read_views $corners
open_stage 6_repair_design
load_constraints $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_placed_timing $corners {}
report_utilization

save_stage 7_repair_timing
write_def $results_dir/placed.def
