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

  # The buffer that now drives the macros was sized for its own subtree only,
  # and its wire may reach several macros apart, so it takes the largest size.
  # Its net switches the macros' clock pins, and a buffer left in a gap of the
  # macro row sits on rails that reach the grid only past the macros: one
  # such buffer in the top's first 833 ps run dropped 2.2% of VDD against 2%.
  # So a driver inside the row moves just below it, and the next legalization
  # places it there.
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($macro_clearance * $dbu)}]
  foreach {name net} $advanced_nets {
    set driver ""
    set row_bottom ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match $pattern [$inst getName]]} {
        set bottom [[$inst getBBox] yMin]
        if {$row_bottom eq "" || $bottom < $row_bottom} {
          set row_bottom $bottom
        }
      }
    }
    if {[[$driver getMaster] getName] ne $largest_buffer} {
      puts "clock: [$driver getName] driving $name from [[$driver getMaster] getName] to $largest_buffer"
      replace_cell [$driver getName] $largest_buffer
    }
    lassign [$driver getLocation] x y
    set height [[$driver getMaster] getHeight]
    if {$row_bottom ne "" && $y + $height > $row_bottom - $clearance} {
      set y [expr {$row_bottom - $clearance - $height}]
      $driver setLocation $x $y
      puts [format "clock: %s moved below the macro row to y %.2f um" [$driver getName] [expr {double($y) / $dbu}]]
    }
  }
}
