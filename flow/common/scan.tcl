# Scan insertion by odb: flop swap after the floorplan, stitching by location after a first placement

proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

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
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function suffix]
        || ![info exists scan_master($function)]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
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
    if {[$master isSequential] && $flop && [$master findMTerm SI] eq "NULL" && ![scan_excluded [$inst getName]]} {
      lappend left [$inst getName]
    }
  }
  if {$left ne {}} {
    error "scan: [llength $left] flops have no scan replacement, such as [lrange $left 0 4] ([[[$block findInst [lindex $left 0]] getMaster] getName])"
  }
  puts "scan: $swapped flops swapped to scan flops, $kept left out by name"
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

# Order flops down one half of a band and up the other, rows snaking, so both chain ends face north
proc order_band {flops row_pitch} {
  set keyed {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
    set rows {}
    foreach entry $part {
      lassign $entry x y inst
      set row [expr {$y / $row_pitch}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set snake [expr {($row % 2) ? -$x : $x}]
      lappend rows [list $row $snake $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc scan_stitch {} {
  global scan_chains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set row_pitch [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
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
      set ordered [order_band $members $row_pitch]

      set previous [port_net "$scan_in_port\[$chain\]"]
      foreach inst $ordered {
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
}
