# Clock gates at the centre of their registers

# Each clock gate drives one group of registers. Standing at the group's centre
# of gravity, its own tree is as short as the group allows, and the trunk above
# reaches every gate at about the same time.
proc place_gates_at_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$gated getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$xs eq {}} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  puts "clock: $moved clock gates placed at the centre of their registers"
}

# Macros clocked a few tree levels ahead of their registers

# A macro's clock pin is moved from its leaf net to the input net of the
# buffer that drives it, once for each level, so that the macro sees the edge
# that much earlier than the registers that launch its inputs.
proc advance_macro_clocks {pattern levels largest_buffer macro_clearance} {
  set block [ord::get_db_block]
  set moved 0
  set advanced_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} {
      continue
    }
    for {set level 0} {$level < $levels} {incr level} {
      set net [$pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        error "clock: [$inst getName] has no clock buffer $level levels up"
      }
      $pin disconnect
      set net [[$driver findITerm A] getNet]
      $pin connect $net
    }
    dict set advanced_nets [$net getName] $net
    incr moved
  }
  if {$moved == 0} {
    error "clock: no macro matches $pattern"
  }
  puts "clock: $moved macros clocked $levels tree levels ahead of their registers"

  # The macros then take a driver of their own: a copy of the largest clock
  # buffer on the input of the net's driver, at the middle of their clock
  # pins. Their wire and pins on the net itself slowed its other sinks: where
  # the tree had put clock gates there, their registers came 50 ps behind the
  # others. A driver left in a gap of the macro row sits on rails that reach the
  # grid only past the macros: one such buffer in the top's first 833 ps run
  # dropped 2.2% of VDD against 2%. So the new driver stands just below the
  # row, and the next legalization places it there.
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($macro_clearance * $dbu)}]
  set master [[ord::get_db] findMaster $largest_buffer]
  if {$master eq "NULL"} {
    error "clock: no cell $largest_buffer"
  }
  set index 0
  foreach {name net} $advanced_nets {
    set driver ""
    set row_bottom ""
    set pins {}
    set xs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match $pattern [$inst getName]]} {
        lappend pins $iterm
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        lappend xs $x
        set bottom [[$inst getBBox] yMin]
        if {$row_bottom eq "" || $bottom < $row_bottom} {
          set row_bottom $bottom
        }
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      error "clock: the advanced net $name has no buffer driving it"
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $macro_net
      }
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $macro_net
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
    set y [expr {$row_bottom - $clearance - [$master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s drives %d macros from the input of %s, at x %.2f y %.2f um" [$buffer getName] \
      [llength $pins] [$driver getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}

# Tiles balanced against the top's registers

# The clock arrival at a pin in ps, midway between early and late, at one
# corner, as the port budgets count it
proc clock_arrival_ps {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
    error "clock: no rising clk arrival at $pin at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# The mean arrival over the registers that the port budgets count from: the
# rising-edge registers and SRAMs of clk, without the tiles
proc top_register_clock_mean_ps {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set sum [expr {$sum + [clock_arrival_ps [get_full_name $pin] $corner]}]
    incr count
  }
  if {$count == 0} {
    error "clock: no registers of clk at the top"
  }
  return [expr {$sum / $count}]
}

# The tree builder balances a tile by its view's latest register, and its
# estimate of the tile's latency is not flat timing's. Each tile whose
# registers' mean arrival (its clk pin plus the tile's own mean register
# latency after that pin) comes more than the tolerance before the top's
# registers' mean at the balance corner gets the chain of cells that brings it
# nearest, between its clk pin and the tree, fed from the tile's own tree net
# or from the net one buffer above it. A tile that comes late is only
# reported: the tree is not slowed for it. Tiles share tree nets, so each
# later pass takes every chain out and chooses again with the others in place.
proc balance_tile_clocks {pattern corner latency target tolerance chains passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
  }] $pattern]
  set tree_nets [dict create]
  set placed [dict create]
  foreach name $tiles {
    set pin [[$block findInst $name] findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "clock: $name has no clock net"
    }
    dict set tree_nets $name [$pin getNet]
    dict set placed $name {}
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach name $tiles {
      set inst [$block findInst $name]
      set pin [$inst findITerm clk]
      set tree_net [dict get $tree_nets $name]
      set had [llength [dict get $placed $name]]
      tile_clock_chain_remove $block $pin $tree_net [dict get $placed $name]
      dict set placed $name {}
      estimate_parasitics -placement
      set top_mean [top_register_clock_mean_ps $corner]
      set offset [expr {[clock_arrival_ps $name/clk $corner] + $latency - $top_mean - $target}]
      if {$offset >= -$tolerance && !$had} {
        puts [format "clock: pass %d, %s registers %+.1f ps from the target at %s, left as built" \
          $pass $name $offset $corner]
        continue
      }
      # The cells stand just outside the tile's edge at its clk pin; the next
      # legalization takes them to the nearest free sites.
      lassign [$pin getAvgXY] found px py
      set box [$inst getBBox]
      if {!$found} {
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [$box yMax]
      }
      if {abs($py - [$box yMax]) <= abs($py - [$box yMin])} {
        set py [expr {[$box yMax] + $dbu}]
      } else {
        set py [expr {[$box yMin] - 2 * $dbu}]
      }
      set taps [list $tree_net]
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
          set above [[[$iterm getInst] findITerm A] getNet]
          if {$above ne "NULL"} {
            lappend taps $above
          }
        }
      }
      set best ""
      set best_error ""
      foreach tap $taps {
        foreach chain $chains {
          set cells [tile_clock_chain_insert $block $pin $tap $chain $px $py trial]
          estimate_parasitics -placement
          set trial_offset [expr {[clock_arrival_ps $name/clk $corner] + $latency - $top_mean - $target}]
          tile_clock_chain_remove $block $pin $tree_net $cells
          if {$best_error eq "" || abs($trial_offset) < $best_error} {
            set best [list $tap $chain]
            set best_error [expr {abs($trial_offset)}]
          }
        }
      }
      lassign $best tap chain
      dict set placed $name [tile_clock_chain_insert $block $pin $tap $chain $px $py clkdly_$name]
      estimate_parasitics -placement
      set new_offset [expr {[clock_arrival_ps $name/clk $corner] + $latency - $top_mean - $target}]
      puts [format "clock: pass %d, %s registers %+.1f ps from the target at %s, %+.1f ps behind %s from %s" \
        $pass $name $offset $corner $new_offset [expr {$chain eq "" ? "no cell" : [join $chain {, }]}] [$tap getName]]
    }
  }
}

# A chain of cells from the tree's net to the tile's clk pin, each on a net of
# its own; returns the new instances
proc tile_clock_chain_insert {block pin tree_net chain x y prefix} {
  set cells {}
  set net $tree_net
  set step 0
  foreach cell $chain {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "clock: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$step]
    set out_net [odb::dbNet_create $block ${prefix}_${step}_clk]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $net
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $out_net
      }
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2 + $step * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set net $out_net
    incr step
  }
  $pin disconnect
  $pin connect $net
  return $cells
}

proc tile_clock_chain_remove {block pin tree_net cells} {
  $pin disconnect
  $pin connect $tree_net
  foreach inst [lreverse $cells] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# Each tile's registers against the top's registers' mean, at every corner
proc report_tile_clock_balance {pattern latencies} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  dict for {corner latency} $latencies {
    set top_mean [top_register_clock_mean_ps $corner]
    set offsets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set name [$inst getName]
        lappend offsets [format "%s %+.1f" $name [expr {[clock_arrival_ps $name/clk $corner] + $latency - $top_mean}]]
      }
    }
    puts [format "clock: tiles' registers from the top's mean of %.1f ps at %s: %s" $top_mean $corner [join $offsets {, }]]
  }
}
