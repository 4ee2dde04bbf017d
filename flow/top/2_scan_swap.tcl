# Top scan flops

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/scan.tcl

read_views $corners
open_stage 1_floorplan

scan_swap_flops

save_stage 2_scan_swap
