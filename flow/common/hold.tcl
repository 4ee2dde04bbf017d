# Hold cells that the finished repair no longer needs

# Hold repair works endpoint by endpoint, so a cell that it puts in early can be
# made redundant by one that it later shares over several endpoints, and the
# first then holds its path some 15 to 30 ps beyond the margin. Each hold cell
# whose path would still meet the margin without it is taken out, the
# loosest first, with timing brought up to date after every removal.
proc hold_cell_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e20 && abs($out) < 1e20} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}

proc hold_cell_slack {name} {
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {$paths eq ""} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc remove_redundant_hold_cells {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
      set slack [hold_cell_slack $name]
      if {$slack ne ""} {
        lappend candidates [list $slack $name]
      }
    }
  }
  set removed 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $entry 1]
    set slack [hold_cell_slack $name]
    if {$slack eq "" || $slack - [hold_cell_delay $name] < $margin} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      error "hold: $name vanished"
    }
    remove_buffers [list $name]
    incr removed
  }
  puts "hold: $removed of [llength $candidates] hold cells removed, each path still meets $margin ps without it"
}

# Hold cells one size down where their path keeps the margin. Each delay cell
# adds about twice its fast-corner delay at the slow corner, so a path padded
# past its hold margin by a whole cell gives that much setup away: the west
# inputs into the SRAMs kept 30 to 40 ps of hold at FF with no setup left at SS.
# Each hold cell, the loosest first, takes the next smaller delay cell of its
# own threshold flavor, as long as its path still meets the margin; timing is
# brought up to date after every change, and a change that misses is undone.
proc downsize_hold_cells {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [regexp {^HB([2-4])xp67_ASAP7_75t_} [[$inst getMaster] getName]]} {
      set slack [hold_cell_slack $name]
      if {$slack ne "" && $slack > $margin} {
        lappend candidates [list $slack $name]
      }
    }
  }
  set changed 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    while {[regexp {^HB([2-4])(xp67_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size rest]} {
      set from [$inst getMaster]
      set to [$db findMaster HB[expr {$size - 1}]$rest]
      if {$to eq "NULL"} {
        break
      }
      $inst swapMaster $to
      set slack [hold_cell_slack $name]
      if {$slack eq "" || $slack < $margin} {
        $inst swapMaster $from
        break
      }
      incr changed
    }
  }
  puts "hold: $changed hold cells taken one size down, each path still meets $margin ps"
}
