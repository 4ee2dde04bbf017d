# Stage entry and exit shared by both levels

set flow_root $::env(FLOW_ROOT)
set design $::env(FLOW_DESIGN)
set results_dir $::env(FLOW_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Constraints in their merged mode, with scan_en free so that shift paths
# also get hold repair. Without this name the SDCs give the chip's modes.
set ::mld_layout_mode merged

source $flow_root/common/platform.tcl
source $flow_root/$level/settings.tcl
set_thread_count $threads

proc read_views {corners} {
  global liberty macro_liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat $liberty($corner) $macro_liberty($corner)] {
      read_liberty -corner $corner $file
    }
  }
}

proc open_netlist {netlist} {
  global tech_lef cell_lefs macro_lefs design
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
}

proc open_stage {stage} {
  global results_dir
  read_db $results_dir/$stage.odb
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
}

# Constraints, with their on-chip variation, and wire values
proc load_constraints {sdc} {
  global rc_script dont_use_cells
  read_sdc $sdc
  source $rc_script
  set_dont_use $dont_use_cells
}

# Wire values for the clock tree and later stages: clock wires as on the
# trunk's layer, unless the tool's own hook (FLOW_ESTIMATE_HOOK) gives
# estimates that follow the extraction rules
proc set_wire_values {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::env(FLOW_ESTIMATE_HOOK)] && $::env(FLOW_ESTIMATE_HOOK) ne ""} {
    uplevel #0 [list source $::env(FLOW_ESTIMATE_HOOK)]
  }
}

# Constraints once the tree stands: propagated clocks, and port budgets read
# again so that they count from the registers' mean clock arrival
proc load_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  load_constraints $sdc
  set_wire_values
  set_propagated_clock [all_clocks]
}
