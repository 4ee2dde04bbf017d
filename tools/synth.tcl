# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL OUT_DIR [PACKAGE]

lassign $argv level out_dir package
if {$level ni {mld_tile mld_top} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl mld_tile|mld_top OUT_DIR \[PACKAGE\]"
}
file mkdir $out_dir

set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# Slow corner, every Vt
# The first file sets the units (ps, fF), so the SRAM views (ns, pF) come last.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
set macros {}
if {$level eq "mld_top"} {
  set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
  foreach macro $macros { read_liberty $nldm/$macro.lib }
}

# The hardened tile, once its own view exists; a black box before that
set tile_lib ""
if {$level eq "mld_top" && [info exists ::env(TILE_LIB)]} { set tile_lib $::env(TILE_LIB) }
if {$tile_lib ne ""} { read_liberty $tile_lib }

# Wires
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macros { read_lef $lef_dir/$macro.lef }
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flip-flop has an
# asynchronous control. Scan flip-flops come from the scan step. The platform
# bars the *xp* and *x1p* sizes in layout, so synthesis does not use them either.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
# The RTL check pairs registers by name, so none is joined, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The tile keeps its units as modules, for the report by unit. The top is
# built flat, so that the crossing exceptions find the names that layout sees.
if {$level eq "mld_tile"} { set_keep_hierarchy -all -across }

# Sources, from the level's design file, or from SYNTH_DESIGN's, such as the
# top with its change of function
set design_file designs/$level.json
if {[info exists ::env(SYNTH_DESIGN)] && $::env(SYNTH_DESIGN) ne ""} {
  set design_file $::env(SYNTH_DESIGN)
}
set design [read [set channel [open $design_file]]]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
  error "$design_file: no file list"
}
set files [regexp -all -inline {[^\s",]+} $listed]
if {$package ne ""} {
  set at [lsearch -exact $files rtl/mld_pkg.sv]
  if {$at < 0} { error "$design_file does not list rtl/mld_pkg.sv" }
  set files [lreplace $files $at $at $package]
}
if {$level eq "mld_top" && $tile_lib eq ""} {
  read_rtl -top $level -blackbox mld_tile {*}$files
} else {
  read_rtl -top $level {*}$files
}

# Constraints of the functional mode
# scan_en is held low here as sign-off holds it in this mode. Its net to every
# clock gate is buffered in layout, and left free it would set the clock that
# synthesis aims at.
# The layout's merged mode, from which the netlists are built
set ::mld_layout_mode merged
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
set_case_analysis 0 [get_ports scan_en]

# Clock gates of the wrapper stay, enabled or not
set gates [get_cells -hierarchical -quiet u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Build
# A late derate of 5% beyond the SDC's leaves room for what placement and
# routing lose. At high effort it cost no area against medium on the tile.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages

# Netlist
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_checks -from [all_registers] -to [all_registers] -path_count 20 -format end > $out_dir/register_endpoints.txt
report_checks -from [all_registers] -to [all_registers] -path_count 3 > $out_dir/register_paths.txt

# Summary by unit and by Vt
set total 0
set area 0.0
set flops 0
array set by_vt {RVT 0 LVT 0 SLVT 0 other 0}
array set unit_cells {}
array set unit_flops {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set name [get_full_name $cell]
  incr total
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
  switch -glob -- $ref {
    *_ASAP7_75t_R { incr by_vt(RVT) }
    *_ASAP7_75t_L { incr by_vt(LVT) }
    *_ASAP7_75t_SL { incr by_vt(SLVT) }
    default { incr by_vt(other) }
  }
  set unit top
  regexp {^((g_[A-Za-z0-9_]+\[[0-9]+\]\.)*u_[A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> unit
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
  }
  incr unit_cells($unit)
  if {[string match DFF* $ref]} {
    incr flops
    incr unit_flops($unit)
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary [format "cells %d" $total]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "flip_flops %d" $flops]
puts $summary [format "worst_slack_ideal_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ideal_ps %.1f" [total_negative_slack -max]]
set channel [open $out_dir/register_endpoints.txt]
if {[regexp {slack (-?[0-9.]+)} [read $channel] -> between_registers]} {
  puts $summary [format "worst_slack_registers_ideal_ps %.1f" $between_registers]
}
close $channel
foreach vt {RVT LVT SLVT other} {
  puts $summary [format "vt %-5s %7d %5.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($total, 1)}]]
}
set slvt_share [expr {100.0 * $by_vt(SLVT) / max($total, 1)}]
if {$slvt_share > 35.0} {
  flow_warning [format "SLVT cells are %.1f%% of the cells, over the specification's 35%%" $slvt_share]
}
foreach unit [lsort [array names unit_cells]] {
  if {$level eq "mld_tile"} {
    puts $summary [format "unit %-24s cells %7d flip_flops %6d" $unit $unit_cells($unit) $unit_flops($unit)]
  } else {
    puts $summary [format "unit %-24s flip_flops %6d" $unit $unit_flops($unit)]
  }
}
close $summary
