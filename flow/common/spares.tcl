# Spare cells for metal-only changes

# Groups of spare cells stand on a grid over the level's core, each on free
# ground at the centre of the logic in its grid square, so that a later
# change finds a flop, gates and inverters within a short wire of any net.
# They go into the free space of the placed level, before its clock tree is
# built where their flops are clocked, so that they move none of its
# registers. Every input is tied to
# the group's tie cell and outputs stay open. A flop of a kind that the
# level's settings give a clock is a sink of that clock's tree and stands in
# the chain just ahead of its nearest register of that clock, so that one
# taken into use needs only its D and Q connections in metal; the others
# have every input tied, clock included.

# Placed standard cells of the level's own logic, as {x y} centres in microns
proc spare_logic_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $centres
}

# Macros with their halos and placement blockages, as {left bottom right top}
# in microns
proc spare_obstructions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set grow_left 0
      set grow_bottom 0
      set grow_right 0
      set grow_top 0
      if {$halo ne "NULL"} {
        set grow_left [$halo xMin]
        set grow_bottom [$halo yMin]
        set grow_right [$halo xMax]
        set grow_top [$halo yMax]
      }
      lappend obstructions [list [expr {([$box xMin] - $grow_left) / double($dbu)}] \
        [expr {([$box yMin] - $grow_bottom) / double($dbu)}] [expr {([$box xMax] + $grow_right) / double($dbu)}] \
        [expr {([$box yMax] + $grow_top) / double($dbu)}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstructions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $obstructions
}

# The free point nearest a point, on a 1 um lattice around it
proc nearest_free_point {x y} {
  set obstructions [spare_obstructions]
  for {set radius 0} {$radius <= 50} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set point_x [expr {$x + $dx}]
        set point_y [expr {$y + $dy}]
        set blocked 0
        foreach box $obstructions {
          lassign $box left bottom right top
          if {$point_x >= $left && $point_x <= $right && $point_y >= $bottom && $point_y <= $top} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          return [list $point_x $point_y]
        }
      }
    }
  }
  error "spares: no free point within 50 um of ($x, $y)"
}

# Group centres: one grid square of the core each, where enough of the square
# is free for cells and it holds enough logic, at the free point nearest the
# centre of that logic. A group far from any logic would hang a flop on a long
# leaf of the clock tree. Macros with their halos and placement blockages are not free. The
# free area is sampled on a 1 um lattice.
proc spare_group_centres {columns rows min_free min_logic} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $rows}]

  set obstructions [spare_obstructions]

  # the logic's centre in each square, where it holds enough logic
  array set logic_x {}
  array set logic_y {}
  array set logic_count {}
  foreach centre [spare_logic_centres] {
    lassign $centre x y
    set key [expr {min($columns - 1, int(($x - $x0) / $pitch_x))}],[expr {min($rows - 1, int(($y - $y0) / $pitch_y))}]
    if {![info exists logic_count($key)]} {
      set logic_x($key) 0.0
      set logic_y($key) 0.0
      set logic_count($key) 0
    }
    set logic_x($key) [expr {$logic_x($key) + $x}]
    set logic_y($key) [expr {$logic_y($key) + $y}]
    incr logic_count($key)
  }

  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set sum_x 0.0
      set sum_y 0.0
      set free 0
      set samples 0
      set free_points {}
      for {set x [expr {$x0 + $column * $pitch_x + 0.5}]} {$x < $x0 + ($column + 1) * $pitch_x} {set x [expr {$x + 1.0}]} {
        for {set y [expr {$y0 + $row * $pitch_y + 0.5}]} {$y < $y0 + ($row + 1) * $pitch_y} {set y [expr {$y + 1.0}]} {
          incr samples
          set blocked 0
          foreach box $obstructions {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
              set blocked 1
              break
            }
          }
          if {!$blocked} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend free_points [list $x $y]
            incr free
          }
        }
      }
      set key $column,$row
      set logic_here [expr {[info exists logic_count($key)] ? $logic_count($key) : 0}]
      if {$free > 0 && $free >= $min_free * $samples && $logic_here >= $min_logic} {
        # the free point nearest the centre of the logic, which may lie in a
        # macro
        set centre_x [expr {$logic_x($key) / $logic_count($key)}]
        set centre_y [expr {$logic_y($key) / $logic_count($key)}]
        set best {}
        set best_distance 1e9
        foreach point $free_points {
          lassign $point x y
          set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
          if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
          }
        }
        lappend centres $best
      }
    }
  }
  return $centres
}

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# One group: its cells in rows of a few each around the centre, every input
# on the group's low tie
proc add_spare_group {group x y cells} {
  global spare_tie_low spare_tie_high spare_row_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0.270

  set kinds [list tielo $spare_tie_low 1 tiehi $spare_tie_high 1]
  lappend kinds {*}$cells
  set instances {}
  array set next {}
  foreach {kind master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    if {![info exists next($kind)]} {
      set next($kind) 0
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend instances [list $kind [odb::dbInst_create $block $master ${group}_$kind$next($kind)]]
      incr next($kind)
    }
  }

  # A group whose centre lies in a unit's region joins that region, because
  # the placer keeps every other cell out of it
  set region_group ""
  foreach candidate [$block getGroups] {
    set region [$candidate getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        set region_group $candidate
      }
    }
  }
  if {$region_group ne ""} {
    foreach entry $instances {
      $region_group addInst [lindex $entry 1]
    }
  }

  set rows [expr {int(ceil([llength $instances] / double($spare_row_cells)))}]
  set position 0
  set low [spare_net ${group}_tie_low]
  foreach entry $instances {
    lassign $entry kind inst
    set row [expr {$position / $spare_row_cells}]
    set column [expr {$position % $spare_row_cells}]
    set cell_x [expr {$x + ($column - $spare_row_cells / 2.0) * 1.2}]
    set cell_y [expr {$y + ($row - $rows / 2.0) * $row_height}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr position

    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
}

# Scan flops of a clock, as {x y instance}
# A synchronizer's second stage shifts through its own data input from the
# first stage just ahead of it, so no spare may stand between the two.
proc clock_registers {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  }
  if {$found eq {}} {
    error "spares: no scan flop on $clock"
  }
  return $found
}

# A pin joins a net that repair may not touch, such as a leaf of the scan
# enable tree, which stays kept
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# A spare flop takes the clock's root net, for the tree builder to reach,
# and stands just ahead of its neighbour in the chain, with the neighbour's
# scan enable
proc splice_spare_flop {spare clock neighbour} {
  set block [ord::get_db_block]
  foreach pin {CLK SE SI} {
    [$spare findITerm $pin] disconnect
  }
  connect_kept [$spare findITerm CLK] [port_net $clock]
  connect_kept [$spare findITerm SE] [[$neighbour findITerm SE] getNet]
  set chain [$neighbour findITerm SI]
  [$spare findITerm SI] connect [$chain getNet]
  set out [odb::dbNet_create $block scan_[$spare getName]]
  [$spare findITerm QN] connect $out
  $chain disconnect
  $chain connect $out
}

proc clock_spare_flops {clocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {kind clock} $clocks {
    set registers [clock_registers $clock]
    set spliced 0
    set farthest 0.0
    foreach inst [$block getInsts] {
      if {![regexp "^spare_\[a-z0-9\]+_$kind\[0-9\]+\$" [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set best ""
      set best_distance 1e9
      foreach entry $registers {
        lassign $entry register_x register_y register
        set distance [expr {hypot($register_x - $x, $register_y - $y)}]
        if {$distance < $best_distance} {
          set best $register
          set best_distance $distance
        }
      }
      splice_spare_flop $inst $clock $best
      set farthest [expr {max($farthest, $best_distance)}]
      incr spliced
    }
    puts [format "spares: %d %s flops on %s, each ahead of its nearest register in the chain, at most %.1f um away" \
      $spliced $kind $clock $farthest]
  }
}

# All groups of the level. Each entry of spare_extras names cells by
# pattern, a number of groups and extra cells: the groups nearest the centre
# of the named cells take the extra cells.
proc insert_spares {} {
  global spare_grid spare_min_free spare_min_logic spare_reach spare_cells spare_clocks spare_extras
  set block [ord::get_db_block]
  set centres [spare_group_centres {*}$spare_grid $spare_min_free $spare_min_logic]
  if {$centres eq {}} {
    error "spares: no grid square is free for cells"
  }

  set extra [dict create]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $spare_extras {
    lassign $entry patterns group_count extra_cells
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set box [$inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          break
        }
      }
    }
    if {$xs eq {}} {
      error "spares: no cell matches $patterns"
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set ranked {}
    set index 0
    foreach centre $centres {
      lassign $centre x y
      lappend ranked [list [expr {hypot($x - $mean_x, $y - $mean_y)}] $index]
      incr index
    }
    foreach nearest [lrange [lsort -real -index 0 $ranked] 0 [expr {$group_count - 1}]] {
      dict lappend extra [lindex $nearest 1] {*}$extra_cells
    }
  }

  # Where logic lies farther than the reach from every group, a group goes
  # to the free point nearest the farthest cell, until none is left
  set logic [spare_logic_centres]
  while 1 {
    set farthest 0.0
    set farthest_cell {}
    foreach cell $logic {
      lassign $cell x y
      set nearest 1e9
      foreach centre $centres {
        lassign $centre group_x group_y
        set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell $cell
      }
    }
    if {$farthest <= $spare_reach} {
      break
    }
    lappend centres [nearest_free_point {*}$farthest_cell]
    puts [format "spares: a group added for logic at (%.1f, %.1f) um, %.1f um from the others" {*}$farthest_cell $farthest]
  }
  puts [format "spares: logic at most %.1f um from a group centre before legalization" $farthest]

  # Groups are named by their grid square, column from the west and row
  # from the south; a group added in a square takes a letter after it
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  lassign $spare_grid columns rows
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $rows}]
  set names {}
  foreach centre $centres {
    lassign $centre x y
    set column [expr {max(0, min($columns - 1, int(($x - [$core xMin] / double($dbu)) / $pitch_x)))}]
    set row [expr {max(0, min($rows - 1, int(($y - [$core yMin] / double($dbu)) / $pitch_y)))}]
    set name [format "spare_c%02dr%d" $column $row]
    foreach letter {{} a b c d e f g h} {
      if {"$name$letter" ni $names} {
        break
      }
    }
    lappend names $name$letter
  }

  set index 0
  set spare_count 0
  foreach centre $centres {
    lassign $centre x y
    set group [lindex $names $index]
    set cells $spare_cells
    set extra_cells {}
    if {[dict exists $extra $index]} {
      set extra_cells [dict get $extra $index]
      lappend cells {*}$extra_cells
    }
    add_spare_group $group $x $y $cells
    puts [format "spares: %s at (%.1f, %.1f) um%s" $group $x $y [expr {$extra_cells ne {} ? ", with extra $extra_cells" : ""}]]
    incr index
  }
  detailed_placement
  clock_spare_flops $spare_clocks
  keep_spares
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    }
  }
  puts "spares: $spare_count cells in [llength $centres] groups"
}

# Spares keep their places and cells from here on, and their nets are kept
# from repair
proc keep_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}
