# Tile abstract for the top from the routed tile: LEF once, Liberty for one corner per session

set level tile
source $::env(FLOW_ROOT)/common/open.tcl

set corner $::env(FLOW_CORNER)
read_views [list $corner]
open_stage $abstract_source

# The models take the SDC without set_driving_cell, because a driver on the clock port
# would be counted into every arc of the model and hide hold at the top.
set channel [open $::env(FLOW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $results_dir/abstract_$corner.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $channel $line
  }
}
close $channel

# Extracted parasitics first, then the constraints, so that port budgets count
# from the mean arrival on the routed tree
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/abstract_$corner.spef
read_spef $results_dir/abstract_$corner.spef
load_constraints_after_tree $results_dir/abstract_$corner.sdc

# The SDC's derates stay on. The model's setup and hold checks then hold the
# on-chip variation of the clock insertion and the paths inside, which a parent
# cannot add, while its delay arcs come out underated and take the parent's.

# Delays as sign-off computes them
# The router's own timer adds delay where several inputs of one gate carry the
# same signal, which sign-off's timer does not. Its hook (FLOW_MODEL_HOOK)
# turns that off, or the model's arcs keep up to 18 ps that the level lacks.
if {[info exists ::env(FLOW_MODEL_HOOK)] && $::env(FLOW_MODEL_HOOK) ne ""} {
  source $::env(FLOW_MODEL_HOOK)
}

write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
