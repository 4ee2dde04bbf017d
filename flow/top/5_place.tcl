# Top scan enable tree and timing-driven placement of the stitched netlist

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/scan.tcl

read_views $corners
open_stage 4_place_scan
build_enable_tree $scan_enable_port
keep_enable_tree $scan_enable_port
load_constraints $::env(FLOW_SDC)

global_placement -timing_driven -density $place_density

save_stage 5_place
