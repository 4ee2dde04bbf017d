# Tile setup repair at the slow corner and placed timing

set level tile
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

# Register file read paths as their own group
set regfile_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential] && [string match $regfile_pattern [$inst getName]]} {
    lappend regfile_flops [sta::db_inst_to_sta $inst]
  }
}
group_path -name $regfile_group -from $regfile_flops

report_placed_timing $corners $regfile_group
report_utilization

save_stage 7_repair_timing
write_def $results_dir/placed.def
