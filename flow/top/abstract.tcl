# Top abstract for chip integration from the routed top: LEF once, Liberty for one corner per session

set level top
source $::env(FLOW_ROOT)/common/open.tcl

# The layout runs at SS and FF only, so the typical view takes its tile and
# SRAM views here.
set corner $::env(FLOW_CORNER)
if {![info exists macro_liberty($corner)]} {
  set macro_liberty($corner) [list $tile_abstract_dir/mld_tile_$corner.lib]
  foreach master $macro_masters {
    lappend macro_liberty($corner) $platform_dir/lib/NLDM/$master.lib
  }
}
read_views [list $corner]
# The routed top, or with FLOW_ABSTRACT_STAGE another stage's database in the
# same folder, such as the top after its metal-only change (final)
if {[info exists ::env(FLOW_ABSTRACT_STAGE)] && $::env(FLOW_ABSTRACT_STAGE) ne ""} {
  open_stage $::env(FLOW_ABSTRACT_STAGE)
} else {
  open_stage 11_eco
}

# No driving cell, as for the tile's views, since a driver on a clock port is
# counted into every arc of the model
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

# Parasitics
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

write_timing_model -library_name mld_top_$corner -cell_name mld_top $results_dir/mld_top_$corner.lib
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $results_dir/mld_top.lef
}
