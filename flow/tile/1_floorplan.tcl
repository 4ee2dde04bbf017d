# Tile floorplan

set level tile
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/pins.tcl

read_views $corners
open_netlist $::env(FLOW_NETLIST)
load_constraints $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, counting each flop at the size of its scan replacement
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

array set scan_master {}
foreach {plain scan} $scan_swap {
  set scan_master($plain) $scan
}
set cell_area 0.0
set regfile_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[regexp {^(.+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function suffix]
      && [info exists scan_master($function)]} {
    set area [master_area [$db findMaster $scan_master($function)_$suffix]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential] && [string match $regfile_pattern [$inst getName]]} {
    set regfile_area [expr {$regfile_area + $area}]
  }
}
puts [format "floorplan: %.1f um2 of cells with %d flops as scan flops" $cell_area $flop_count]

# Core sized at the planned utilization and aspect, snapped to sites and
# rows, unless the settings fix its size
set site_width 0.054
set row_height 0.270
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$cell_area / $core_utilization}]
  set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
}
puts [format "floorplan: cells fill %.1f%% of the core" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# West and east pins at the same heights, bit for bit
set west_ports [ports_by_prefix $west_prefix]
set east_ports {}
foreach port $west_ports {
  set mirror $east_prefix[string range $port [string length $west_prefix] end]
  if {[$block findBTerm $mirror] eq "NULL"} {
    error "floorplan: $port has no mirror port $mirror"
  }
  lappend east_ports $mirror
}
if {[llength [ports_by_prefix $east_prefix]] != [llength $east_ports]} {
  error "floorplan: east ports without a west twin"
}
set heights [spread_on_tracks $side_pin_layer y $core_margin [expr {$core_margin + $core_height}] [llength $west_ports]]
foreach west $west_ports east $east_ports y $heights {
  place_side_pin $west $side_pin_layer 0 $y
  place_side_pin $east $side_pin_layer $die_width $y
}

# North pins west to east in the order of north_pin_order: reset, scan_en,
# scan_in and the thresholds (cfg_) west of the clock, then scan_out and the
# path memory outputs (path_) east of it
set north_ports {}
foreach name $north_pin_order {
  lappend north_ports {*}[ports_by_prefix $name]
}
set columns [spread_on_tracks $north_pin_layer x $core_margin [expr {$core_margin + $core_width}] [llength $north_ports]]
foreach port $north_ports x $columns {
  place_north_pin $port $north_pin_layer $x $die_height
}
check_pins_placed

# Register file flops in one band across the tile's height
set region_width [expr {$regfile_area / $regfile_region_density / $core_height}]
set region_width [expr {min($region_width, $regfile_region_max_fraction * $core_width)}]
set region_width [expr {floor($region_width / $site_width) * $site_width}]
set region_x0 [expr {$core_margin + round(($regfile_region_center * $core_width - $region_width / 2) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($region_x0 * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($region_x0 + $region_width) * $dbu)}] [expr {round(($core_margin + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region regfile]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match $regfile_pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "floorplan: no flop matches $regfile_pattern"
}
puts [format "floorplan: register file region %.2f um wide at x %.2f, %.1f%% of the core, %d flops" \
  $region_width $region_x0 [expr {100.0 * $region_width / $core_width}] $members]

save_stage 1_floorplan
