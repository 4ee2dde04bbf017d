# Top slew, capacitance and fanout repair, then legal placement

set level top
source $::env(FLOW_ROOT)/common/open.tcl

read_views $corners
open_stage 5_place
load_constraints $::env(FLOW_SDC)

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement

save_stage 6_repair_design
