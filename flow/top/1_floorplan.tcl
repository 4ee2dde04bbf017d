# Top floorplan

set level top
source $::env(FLOW_ROOT)/common/open.tcl
source $flow_root/common/pins.tcl

read_views $corners
open_netlist $::env(FLOW_NETLIST)
load_constraints $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap_x {x} {
  global site_width
  return [expr {round($x / $site_width) * $site_width}]
}

proc snap_y {y} {
  global row_height
  return [expr {round($y / $row_height) * $row_height}]
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Instances by name pattern, in index order
proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
      lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
      unset -nocomplain index
    }
  }
  if {$found eq {}} {
    error "floorplan: no instance matches $pattern"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

array set def_to_lef {N R0 S R180 FN MY FS MX}
proc place_at {inst x y orient} {
  global def_to_lef macro_halo dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $def_to_lef($orient)
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Sizes from the tile's abstract and the SRAM views
set tiles [instances $tile_pattern]
if {[llength $tiles] != $tile_count} {
  error "floorplan: [llength $tiles] tiles, expected $tile_count"
}
lassign [master_size [lindex $tiles 0]] tile_width tile_height
set r_srams [instances $r_sram_pattern]
set z_srams [instances $z_sram_pattern]
set path_srams [instances $path_sram_pattern]
lassign [master_size [lindex $path_srams 0]] path_width path_height

# R and z SRAMs in columns no taller than the tile row, in data order
set columns {}
set column {}
set column_height 0.0
foreach inst [concat $r_srams $z_srams] {
  set height [lindex [master_size $inst] 1]
  if {$column ne {} && $column_height + $height + 2 * $macro_halo > $tile_height} {
    lappend columns $column
    set column {}
    set column_height 0.0
  }
  lappend column $inst
  set column_height [expr {$column_height + $height + 2 * $macro_halo}]
}
lappend columns $column
set sram_width 0.0
foreach inst [concat $r_srams $z_srams] {
  set sram_width [expr {max($sram_width, [lindex [master_size $inst] 0])}]
}

# Outline: SRAM columns, the tile row with its channels, the east block;
# spine and path SRAMs above the tiles
set tiles_x0 [snap_x [expr {$core_margin + [llength $columns] * ($sram_width + $sram_channel) + $west_logic_width}]]
set tile_pitch [snap_x [expr {$tile_width + $tile_channel}]]
set tiles_x1 [expr {$tiles_x0 + ($tile_count - 1) * $tile_pitch + $tile_width}]
set die_width [snap_x [expr {$tiles_x1 + $east_block_width + $core_margin}]]
set tiles_y0 $core_margin
set path_y [snap_y [expr {$tiles_y0 + $tile_height + $spine_height + $macro_halo}]]
set die_height [snap_y [expr {$path_y + $path_height + $macro_halo + $core_margin}]]
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), tile pitch %.2f um, channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_pitch [expr {$tile_pitch - $tile_width}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Tiles west to east in one row
set index 0
foreach tile $tiles {
  place_at $tile [expr {$tiles_x0 + $index * $tile_pitch}] $tiles_y0 N
  incr index
}

# Plain channels: no cells between neighbouring tiles
for {set index 1} {$index < $tile_count} {incr index} {
  set x0 [expr {$tiles_x0 + $index * $tile_pitch - ($tile_pitch - $tile_width)}]
  set x1 [expr {$tiles_x0 + $index * $tile_pitch}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($tiles_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($tiles_y0 + $tile_height) * $dbu)}]
}

# R and z SRAM columns beside the tile row, pins facing east
set index 0
foreach column $columns {
  set x [snap_x [expr {$core_margin + $macro_halo + $index * ($sram_width + $sram_channel)}]]
  set stack 0.0
  foreach inst $column {
    set stack [expr {$stack + [lindex [master_size $inst] 1] + 2 * $macro_halo}]
  }
  set y [snap_y [expr {$tiles_y0 + ($tile_height - $stack) / 2 + $macro_halo}]]
  foreach inst $column {
    place_at $inst $x $y FN
    set y [snap_y [expr {$y + [lindex [master_size $inst] 1] + 2 * $macro_halo}]]
  }
  incr index
}

# Path SRAM pairs above their tiles, pins facing each other across a gap
set index 0
foreach tile $tiles {
  set center [expr {$tiles_x0 + $index * $tile_pitch + $tile_width / 2}]
  set first [lindex $path_srams [expr {2 * $index}]]
  set second [lindex $path_srams [expr {2 * $index + 1}]]
  place_at $first [snap_x [expr {$center - $path_pair_gap / 2 - $path_width}]] $path_y FN
  place_at $second [snap_x [expr {$center + $path_pair_gap / 2}]] $path_y N
  incr index
}
puts "macros: [llength $tiles] tiles, [llength [concat $r_srams $z_srams]] R and z SRAMs in [llength $columns] columns, [llength $path_srams] path SRAMs"

# Units kept by their neighbours, in regions given in microns
proc unit_region {name pattern x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no instance matches $pattern"
  }
  puts [format "floorplan: %d cells of %s in x %.1f to %.1f um" $members $pattern $x0 $x1]
}

# The output unit sits in the east block beside the out_ pins, because the
# placer otherwise spreads it along the spine towards the traceback.
unit_region output $output_pattern [expr {$tiles_x1 + $macro_halo}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]

# The traceback trigger takes the last tile's path_ outputs late in the cycle,
# so it sits in the spine above that tile and has the whole next cycle to
# reach the path SRAMs.
set last_tile_x0 [expr {$tiles_x0 + ($tile_count - 1) * $tile_pitch}]
unit_region trigger $trigger_pattern $last_tile_x0 [expr {$tiles_y0 + $tile_height + $macro_halo}] \
  $tiles_x1 [expr {$path_y - $macro_halo}]

# Pins: streams on the west and east edges, clocks, bus and scan on the north edge
proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[ports_by_name $name]
  }
  return $ports
}
set west_ports [ports_in_order $west_pin_order]
set heights [spread_on_tracks $side_pin_layer y $core_margin [expr {$die_height - $core_margin}] [llength $west_ports]]
foreach port $west_ports y $heights {
  place_side_pin $port $side_pin_layer 0 $y
}
set east_ports [ports_in_order $east_pin_order]
set heights [spread_on_tracks $side_pin_layer y $core_margin [expr {$die_height - $core_margin}] [llength $east_ports]]
foreach port $east_ports y $heights {
  place_side_pin $port $side_pin_layer $die_width $y
}

# Each tile's scan pins stand above that tile, on a layer of their own, so its
# chain ends cross no more of the die than the tile's width
set tile_scan_ports {}
set index 0
foreach tile $tiles {
  set ports {}
  for {set chain [expr {$index * $tile_scan_chains}]} {$chain < ($index + 1) * $tile_scan_chains} {incr chain} {
    lappend ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
  }
  set x0 [expr {$tiles_x0 + $index * $tile_pitch}]
  foreach port $ports x [spread_on_tracks $tile_scan_pin_layer x $x0 [expr {$x0 + $tile_width}] [llength $ports]] {
    place_north_pin $port $tile_scan_pin_layer $x $die_height
  }
  lappend tile_scan_ports {*}$ports
  incr index
}

set north_ports {}
foreach port [ports_in_order $north_pin_order] {
  if {$port ni $tile_scan_ports} {
    lappend north_ports $port
  }
}
set columns [spread_on_tracks $north_pin_layer x $core_margin [expr {$die_width - $core_margin}] [llength $north_ports]]
foreach port $north_ports x $columns {
  place_north_pin $port $north_pin_layer $x $die_height
}
check_pins_placed

save_stage 1_floorplan
