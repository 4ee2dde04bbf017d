# Top metal-only change: the patch takes spare cells of the routed top, the
# changed nets are routed again, and timing must close as it stands

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/reports.tcl
source $flow_root/common/checks.tcl
source $flow_root/common/eco.tcl
source $flow_root/common/spare_eco.tcl

read_views $corners
read_db $::env(FLOW_BASE)/final.odb
load_constraints_after_tree $::env(FLOW_SDC)

# The patch's own constraints, none for a patch that only observes
set patch_sdc [expr {[info exists ::env(FLOW_ECO_SDC)] ? $::env(FLOW_ECO_SDC) : {}}]
foreach sdc $patch_sdc {
  read_sdc $sdc
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set base_instances [patch_instances]
set base_nets [eco_nets]

global_route -start_incremental
source $::env(FLOW_PATCH)
puts "patch: [llength $patch_taken] spare cells taken"

# Only connections may have changed
set instances [patch_instances]
set changed {}
dict for {name cell} $instances {
  if {![dict exists $base_instances $name] || [dict get $base_instances $name] ne $cell} {
    lappend changed $name
  }
}
if {[dict size $instances] != [dict size $base_instances] || $changed ne {}} {
  error "patch: instances changed: [lrange $changed 0 9]"
}

set rerouted [eco_unroute $base_nets {}]
puts "patch: [llength $rerouted] nets routed again"
global_route -end_incremental
eco_detailed_route $reports_dir/eco_$route_drc_report 3

# Extracted timing, which must meet every limit without a new cell
eco_extract $results_dir/12_spare_eco.spef
foreach sdc $patch_sdc {
  read_sdc $sdc
}
set violations [eco_violations]
puts "patch: routed, [eco_describe $violations]"
eco_write_summary $reports_dir/eco.txt $violations $violations [dict create rerouted $rerouted] 0
set channel [open $reports_dir/spares_taken.txt w]
foreach name [lsort $patch_taken] {
  puts $channel "$name [[[patch_inst $name] getMaster] getName]"
}
foreach name [lsort $rerouted] {
  puts $channel "rerouted $name"
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/electrical.rpt
report_checks -path_delay min_max -through [get_nets eco_*] -format full_clock_expanded -fields {slew cap fanout} \
  > $reports_dir/eco_paths.rpt
eco_route_checks $reports_dir/eco_$route_drc_report $reports_dir/eco_antenna.rpt
if {[eco_total $violations] > 0} {
  error "patch: [eco_total $violations] violations after the metal-only change: [eco_describe $violations]"
}

save_stage 12_spare_eco
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_spef $results_dir/final.spef
file delete $results_dir/12_spare_eco.spef

report_placed_timing $corners {}
report_clock_skew > $reports_dir/final_skew.rpt
report_utilization
