# Failing endpoints grouped by the units of their start and end (sta or openroad)
#
#   source scripts/path_groups.tcl
#   path_groups -delay max -out groups_ss.tsv -reports groups_ss.rpt
#   vt_share {^(?!u_tile)}
#   path_vt_share 200
#
# A unit is the first u_* name of an instance (u_tile3/u_metric in a flat
# design is written u_tile*/u_metric), "glue" for the buffers that repair put
# at the top of a level, or the port's bus name. SRAMs and tiles read as
# Liberty views keep their instance's unit with "sram" or "tile" added.

namespace eval path_groups {
  variable directions {}

  proc ps {seconds} {
    format %.1f [expr {1e12 * $seconds}]
  }

  proc bus {name} {
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
  }

  # Unit of a start or end pin, and whether it is clocked
  proc unit {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
      return "$side [bus $name]"
    }
    set instance [$pin instance]
    set path [get_full_name $instance]
    set prefix ""
    if {[regexp {^(u_tile)[0-9]+/(.*)$} $path -> tile rest]} {
      set prefix "u_tile*/"
      set path $rest
    }
    set reference [get_property $instance ref_name]
    if {[regexp {^u_tile[0-9]+$} $path]} {
      return "u_tile* pins"
    }
    if {![regexp {(?:^|[./])(u_[A-Za-z0-9_]+)} $path -> head]} {
      set head glue
    }
    if {[string match *fakeram* $reference]} {
      append head " sram"
    }
    return $prefix$head
  }

  proc tile_index {pin} {
    if {[regexp {^u_tile([0-9]+)} [get_full_name $pin] -> index]} {
      return $index
    }
    return ""
  }

  proc is_path_delay {path_end} {
    if {[catch { $path_end is_path_delay } result]} {
      return 0
    }
    return $result
  }

  proc lib_pin_direction {cell pin} {
    variable directions
    set key $cell/$pin
    if {![dict exists $directions $key]} {
      set found [get_lib_pins -quiet */$key]
      set direction [expr {[llength $found] ? [get_property [lindex $found 0] direction] : "unknown"}]
      dict set directions $key $direction
    }
    return [dict get $directions $key]
  }

  proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      return $vt
    }
    return other
  }

  # Figures of one reported path: data path cells, depth, cell and wire
  # delay, Vt of the cells and clock latency at both ends
  proc read_report {text} {
    set section arrival
    set cell_delay 0.0
    set wire_delay 0.0
    set hold_delay 0.0
    set cells {}
    set launch ""
    set capture ""
    set crpr 0.0
    set started 0
    set start ""
    set group ""
    regexp -line {^Startpoint: (\S+)} $text -> start
    regexp -line {^Path Group: (.*)$} $text -> group
    foreach line [split $text \n] {
      if {[string match "*data arrival time*" $line]} {
        set section required
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
        if {$section eq "arrival"} { set launch $delay } else { set capture $delay }
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
        set crpr $delay
        continue
      }
      if {$section ne "arrival"} {
        continue
      }
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
        continue
      }
      if {!$started} {
        # the launching register's clock pin or the input port
        set started 1
        if {$cell eq "in"} {
          continue
        }
      }
      if {$cell eq "in" || $cell eq "out"} {
        set wire_delay [expr {$wire_delay + $delay}]
        continue
      }
      set pin_name [lindex [split $pin /] end]
      if {[lib_pin_direction $cell $pin_name] eq "output"} {
        set cell_delay [expr {$cell_delay + $delay}]
        if {[string match HB* $cell]} {
          set hold_delay [expr {$hold_delay + $delay}]
        }
        lappend cells [list [string range $pin 0 [string last / $pin]-1] $cell]
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
    }
    set skew ""
    if {$launch ne "" && $capture ne ""} {
      # latency at capture less launch, with the derates and the pessimism given back
      set skew [format %.1f [expr {$capture - $launch + $crpr}]]
    }
    dict create group $group cells $cells cell_delay $cell_delay wire_delay $wire_delay hold_delay $hold_delay skew $skew
  }

  proc report_path {delay start end} {
    # the report body runs in the frame of with_output_to_variable, so it gets values, not names
    with_output_to_variable text [list report_checks -path_delay $delay -from $start -to $end \
      -format full -fields {input_pins} -digits 1]
    return $text
  }

  # Kind of fix the worst path points at
  # Kind of fix the worst path points at, with the skew noted where it costs 30 ps or more.
  # Hold buffers on a setup path point at the clock, which set their need.
  proc fix_kind {depth wire_share skew slow_share hold_share} {
    if {$hold_share >= 0.3} {
      set kind "clock (hold buffers)"
    } elseif {$wire_share >= 0.35} {
      set kind placement
    } elseif {$slow_share >= 0.4} {
      set kind vt/sizing
    } elseif {$depth >= 14} {
      set kind "moving logic"
    } else {
      set kind vt/sizing
    }
    if {$skew ne "" && $skew <= -30} {
      append kind " + clock"
    }
    return $kind
  }
}

proc path_groups {args} {
  set delay max
  set out ""
  set reports ""
  set limit 1000000
  foreach {option value} $args {
    switch -- $option {
      -delay { set delay $value }
      -out { set out $value }
      -reports { set reports $value }
      -limit { set limit $value }
      default { error "path_groups: unknown option $option" }
    }
  }

  # Failing endpoints
  set groups {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {[dict exists $seen $end_name]} {
      continue
    }
    dict set seen $end_name 1
    set from [path_groups::unit $start]
    set to [path_groups::unit $end]
    set kind ""
    set from_tile [path_groups::tile_index $start]
    set to_tile [path_groups::tile_index $end]
    if {$from_tile ne "" && $to_tile ne "" && $from_tile ne $to_tile} {
      set kind " (tile to tile)"
    }
    if {[path_groups::is_path_delay $path_end]} {
      set kind " (max_delay)"
    }
    set key "$from -> $to$kind"
    set slack [$path_end slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create count 0 tns 0.0 worst $slack start $start end $end]
    }
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
    dict set groups $key tns [expr {[dict get $groups $key tns] + $slack}]
  }

  # Worst path of each group
  set rows {}
  set report_text ""
  dict for {key group} $groups {
    set text [path_groups::report_path $delay [dict get $group start] [dict get $group end]]
    set figures [path_groups::read_report $text]
    append report_text "Group: $key\n$text\n"
    set cells [dict get $figures cells]
    set mix [dict create R 0 L 0 SL 0 other 0]
    foreach cell $cells {
      dict incr mix [path_groups::vt_of [lindex $cell 1]]
    }
    set start [dict get $group start]
    set depth [expr {[llength $cells] - ([$start is_top_level_port] ? 0 : 1)}]
    set cell_delay [dict get $figures cell_delay]
    set wire_delay [dict get $figures wire_delay]
    set total [expr {max($cell_delay + $wire_delay, 1e-9)}]
    set wire_share [expr {$wire_delay / $total}]
    set timed [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
    set slow_share [expr {$timed ? ([dict get $mix R] + [dict get $mix L]) / double($timed) : 0.0}]
    set skew [dict get $figures skew]
    lappend rows [list [dict get $group worst] $key [dict get $group count] \
      [path_groups::ps [dict get $group worst]] [path_groups::ps [dict get $group tns]] \
      [get_full_name $start] [get_full_name [dict get $group end]] $depth \
      [format %.0f [expr {100.0 * (1.0 - $wire_share)}]] [format %.0f [expr {100.0 * $wire_share}]] \
      [expr {$skew eq "" ? "-" : $skew}] \
      "R[dict get $mix R]/L[dict get $mix L]/SL[dict get $mix SL]" \
      [path_groups::fix_kind $depth $wire_share $skew $slow_share [expr {[dict get $figures hold_delay] / $total}]] \
      [dict get $figures group]]
  }
  set rows [lsort -real -index 0 $rows]

  set header [list group endpoints worst_ps tns_ps start end depth cell_pct wire_pct skew_ps vt_mix fix path_group]
  set lines [list [join $header \t]]
  foreach row $rows {
    lappend lines [join [lrange $row 1 end] \t]
  }
  if {$reports ne ""} {
    set channel [open $reports w]
    puts -nonewline $channel $report_text
    close $channel
  }
  if {$out ne ""} {
    set channel [open $out w]
    puts $channel [join $lines \n]
    close $channel
  }
  puts "path_groups: $delay, [dict size $seen] failing endpoints in [llength $rows] groups"
  foreach row $rows {
    lassign $row -> key count worst
    puts [format "  %-60s %6d %9s ps" $key $count $worst]
  }
  return [list [dict size $seen] [llength $rows]]
}

# Leaf cells by threshold flavour, of those whose full name matches pattern
proc vt_share {{pattern .}} {
  set mix [dict create R 0 L 0 SL 0 other 0]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      dict incr mix [path_groups::vt_of [get_property $cell ref_name]]
    }
  }
  set timed [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
  set line "vt_share cells $timed"
  foreach vt {R L SL} {
    append line [format " %s %d (%.1f%%)" $vt [dict get $mix $vt] [expr {100.0 * [dict get $mix $vt] / max($timed, 1)}]]
  }
  puts $line
  return $mix
}

# Vt of the distinct cells on the data paths of the worst count endpoints
proc path_vt_share {count {delay max}} {
  set instances {}
  # A report frees the paths found before it, so the ends are taken first.
  set pairs {}
  foreach path_end [lrange [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                              -sort_by_slack] 0 $count-1] {
    lappend pairs [get_property $path_end startpoint] [get_property $path_end endpoint]
  }
  foreach {start end} $pairs {
    set text [path_groups::report_path $delay $start $end]
    foreach cell [dict get [path_groups::read_report $text] cells] {
      dict set instances [lindex $cell 0] [lindex $cell 1]
    }
  }
  set mix [dict create R 0 L 0 SL 0 other 0]
  dict for {instance cell} $instances {
    dict incr mix [path_groups::vt_of $cell]
  }
  set timed [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
  set slow [expr {[dict get $mix R] + [dict get $mix L]}]
  puts [format "path_vt_share worst %d endpoints: %d cells, R %d L %d SL %d, not SLVT %.1f%%" \
    $count $timed [dict get $mix R] [dict get $mix L] [dict get $mix SL] [expr {100.0 * $slow / max($timed, 1)}]]
  return $mix
}
