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
