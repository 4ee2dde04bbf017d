# Scan insertion by odb: flop swap after the floorplan, stitching by location after a first placement

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Plain flops become mux-D scan flops of the same drive, on the same nets and in the same group
proc scan_swap_flops {} {
  global scan_swap scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  array set scan_master {}
  foreach {plain scan} $scan_swap {
    set scan_master($plain) $scan
  }
  set enable [port_net $scan_enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function suffix]
        || ![info exists scan_master($function)]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $scan_master($function)_$suffix] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $new
    }
    incr swapped
  }
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set flop [expr {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"}]
    if {[$master isSequential] && $flop && [$master findMTerm SI] eq "NULL"} {
      lappend left [$inst getName]
    }
  }
  if {$left ne {}} {
    error "scan: [llength $left] flops have no scan replacement, such as [lrange $left 0 4] ([[[$block findInst [lindex $left 0]] getMaster] getName])"
  }
  puts "scan: $swapped flops swapped to scan flops, none left out"
}

# Remove cells that drive nothing any more, such as the tie and buffer on a scan output
proc remove_unloaded {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[$net getBTerms] ne {}} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one band by the clock net at their clock pin, that is by clock gate.
# A chain that runs through one gate's flops before it moves to the next keeps
# each shift path on one branch of the tree, where the common clock path takes
# out the on-chip variation. Stitched by location alone, about two thirds of the
# shift paths crossed branches, and each of those needed a delay cell for hold.
proc clock_groups {flops} {
  set groups {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $inst
  }
  return [dict values $groups]
}

# Order flops row by row, snaking, from north to south
proc order_rows {flops row_pitch} {
  set rows {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    set row [expr {-($y / $row_pitch)}]
    set snake [expr {($row % 2) ? -$x : $x}]
    lappend rows [list $row $snake $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {lindex $entry 2}]
}

# A band's clock groups from north to south by their centre, each snaking on its own
proc order_band {flops row_pitch} {
  set keyed {}
  foreach group [clock_groups $flops] {
    set ys [lmap inst $group {lindex [center_of $inst] 1}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $group]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[order_rows [lindex $entry 1] $row_pitch]
  }
  return $ordered
}

# Synchronizer first stages (scan_sync_first, name patterns) stand in their
# chain just ahead of their second stage, and the second stage's scan input
# joins the net of its own data input. The first stage's output then drives
# only the path to its second stage, in shift as in function, and no chain
# ends on a first stage.

# The scan flop whose data input a flop's output reaches, directly or through
# one inverter or buffer
proc sync_second_stage {inst} {
  set found {}
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan: the synchronizer stage [$inst getName] drives nothing"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [$master findMTerm SI] ne "NULL"} {
      lappend found $load
    } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            set flop [$next getInst]
            if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"
                && [[$flop getMaster] findMTerm SI] ne "NULL"} {
              lappend found $flop
            }
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: the synchronizer stage [$inst getName] reaches [llength $found] flops, not one second stage"
  }
  return [lindex $found 0]
}

proc sync_first_stage {name} {
  global scan_sync_first
  foreach pattern $scan_sync_first {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch {} {
  global scan_chains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set row_pitch [expr {2 * [$block getDbUnitsPerMicron]}]
  set pairs 0
  set paired 0
  foreach {clock chains} $scan_chains {
    set flops {}
    # second stage's name -> its first stage
    set first_of [dict create]
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
      }
      if {[sync_first_stage [$inst getName]]} {
        set second [sync_second_stage $inst]
        if {[sync_first_stage [$second getName]]} {
          error "scan: the synchronizer stage [$inst getName] feeds another first stage"
        }
        dict set first_of [$second getName] $inst
        incr pairs
      } else {
        lappend flops $inst
      }
    }
    set count [llength $chains]
    set total [llength $flops]
    if {$total < $count} {
      error "scan: clock $clock has $total scan flops for $count chains"
    }

    # Vertical bands of equal flop count, one chain each
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [lindex [center_of $inst] 0] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set start 0
    set band 0
    foreach chain $chains {
      incr band
      set end [expr {$band * $total / $count}]
      set members {}
      foreach entry [lrange $keyed $start [expr {$end - 1}]] {
        lappend members [lindex $entry 1]
      }
      set start $end
      set ordered {}
      foreach inst [order_band $members $row_pitch] {
        if {[dict exists $first_of [$inst getName]]} {
          lappend ordered [dict get $first_of [$inst getName]]
        }
        lappend ordered $inst
      }

      set previous [port_net "$scan_in_port\[$chain\]"]
      foreach inst $ordered {
        if {[dict exists $first_of [$inst getName]]} {
          # a second stage shifts from its first stage through its own data path
          [$inst findITerm SI] connect [[$inst findITerm D] getNet]
          set previous [[$inst findITerm QN] getNet]
          if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            [$inst findITerm QN] connect $previous
          }
          incr paired
          continue
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_[$inst getName]"]
          [$inst findITerm QN] connect $previous
        }
      }
      set out [$block findBTerm "$scan_out_port\[$chain\]"]
      set old [$out getNet]
      $out disconnect
      if {$old ne "NULL"} {
        remove_unloaded $old
      }
      $out connect $previous
      puts "scan: chain $chain on $clock has [llength $ordered] flops"
    }
  }
  if {$paired != $pairs} {
    error "scan: [expr {$pairs - $paired}] of $pairs synchronizer first stages found no second stage in a chain"
  }
  puts "scan: $pairs synchronizer first stages each ahead of its second stage"
}

# Enable tree
# scan_en reaches every scan flop and clock gate. Its loads are split in two
# along the longer side of their spread, again and again, until each group fits
# one buffer at its centre; those buffers are grouped the same way, up to one
# root buffer beside the port. The tree is kept from later repairs, which
# otherwise rebuild it as a deep chain for the slack of the moment. It is built
# again from the loads' final places after timing-driven placement, and only
# its long wires get repeaters before it is kept.

proc split_by_location {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {[llength $items] * $first_groups / $groups}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_by_location [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A buffer at a point, driving the given input pins on a net of its own
proc add_tree_buffer {name master_name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  # a net of the buffer's own name would clash with it in the written netlist
  set net [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [$inst findITerm A]
}

proc build_enable_tree {port} {
  global scan_tree_leaf_fanout scan_tree_fanout scan_tree_leaf_cell scan_tree_cell
  set net [port_net $port]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$loads eq {}} {
    error "scan: $port drives nothing"
  }
  set sinks [llength $loads]

  set level 0
  set fanout $scan_tree_leaf_fanout
  set cell $scan_tree_leaf_cell
  while {$level == 0 || [llength $loads] > 1} {
    incr level
    set items [lmap iterm $loads {list {*}[pin_location $iterm] $iterm}]
    set groups [expr {max(1, ([llength $items] + $fanout - 1) / $fanout)}]
    set inputs {}
    set index 0
    foreach group [split_by_location $items $groups] {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      if {$groups == 1} {
        # the root stands by the port
        set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend inputs [add_tree_buffer "${port}_tree_${level}_$index" $cell $x $y \
        [lmap item $group {lindex $item 2}]]
      incr index
    }
    set loads $inputs
    set fanout $scan_tree_fanout
    set cell $scan_tree_cell
  }
  [lindex $loads 0] connect $net
  puts "scan: $port drives $sinks pins through a tree of $level levels"
}

proc keep_enable_tree {port} {
  [port_net $port] setDoNotTouch 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${port}_tree_*" [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

proc remove_enable_tree {port} {
  set block [ord::get_db_block]
  set net [port_net $port]
  $net setDoNotTouch 0
  set tree {}
  foreach inst [$block getInsts] {
    if {[string match "${port}_tree_*" [$inst getName]]} {
      lappend tree $inst
    }
  }
  foreach inst $tree {
    $inst setDoNotTouch 0
  }
  foreach inst $tree {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch [$iterm getNet]
        $branch setDoNotTouch 0
        foreach load [$branch getITerms] {
          if {[$load isInputSignal] && ![string match "${port}_tree_*" [[$load getInst] getName]]} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbNet_destroy $branch
      }
    }
  }
  foreach inst $tree {
    odb::dbInst_destroy $inst
  }
}
