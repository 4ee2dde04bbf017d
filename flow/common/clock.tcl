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
