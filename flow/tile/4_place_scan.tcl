# Tile first placement and scan chains by location

set level tile
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/scan.tcl

read_views $corners
open_stage 3_power
load_constraints $::env(FLOW_SDC)

global_placement -density $place_density

scan_stitch

save_stage 4_place_scan
write_verilog $results_dir/4_place_scan.v
write_def $results_dir/4_place_scan.def
