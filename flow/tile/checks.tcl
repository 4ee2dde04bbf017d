# Tile after its first placement: constraints, macros and supplies

set level tile
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/checks.tcl

read_views $corners
open_stage 4_place_scan

check_constraints_read $::env(FLOW_SDC)
check_constrained
check_macros
check_supplies {VDD VSS}

finish_checks $results_dir/checks.txt
