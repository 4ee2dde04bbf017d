# Top slew, capacitance and fanout repair, then legal placement

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/scan.tcl

read_views $corners
open_stage 5_place
remove_enable_tree $scan_enable_port
build_enable_tree $scan_enable_port
load_constraints $::env(FLOW_SDC)

# Every port that switches gets its own buffer, so that the port's load and
# drive stay apart from the logic behind it
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization \
  -max_wire_length $repair_max_wire_length
keep_enable_tree $scan_enable_port
detailed_placement
check_placement
global_connect

save_stage 6_repair_design
