# Pin placement by port name

proc port_sort_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc sort_ports {names} {
  set keyed {}
  foreach name $names {
    lappend keyed [list {*}[port_sort_key $name] $name]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Ports whose names start with a prefix, grouped by bus in netlist order, bits ascending
proc ports_by_prefix {prefix} {
  set buses {}
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0} {
      continue
    }
    set base [lindex [port_sort_key $name] 0]
    if {$base ni $buses} {
      lappend buses $base
    }
    lappend names $name
  }
  set ordered {}
  foreach base $buses {
    set bits {}
    foreach name $names {
      if {[lindex [port_sort_key $name] 0] eq $base} {
        lappend bits $name
      }
    }
    lappend ordered {*}[sort_ports $bits]
  }
  return $ordered
}

# One port or one bus, by its base name
proc ports_by_name {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [lindex [port_sort_key $name] 0] eq $base} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "pins: no port named $base"
  }
  return [sort_ports $names]
}

# Track positions spread evenly over a span, in microns
proc spread_on_tracks {layer_name axis low high count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set pitch [$layer getPitch]
  set usable {}
  foreach position $all {
    if {$position >= $low * $dbu + $pitch && $position <= $high * $dbu - $pitch} {
      lappend usable $position
    }
  }
  set tracks [llength $usable]
  if {$tracks < $count} {
    error "pins: $count pins need more than the $tracks tracks of $layer_name"
  }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $tracks / 2 : round(($i + 0.5) * $tracks / double($count) - 0.5)}]
    lappend positions [expr {double([lindex $usable $index]) / $dbu}]
  }
  return $positions
}

proc layer_width {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [expr {double([$layer getWidth]) / [$block getDbUnitsPerMicron]}]
}

# A pin on the west or east edge, along a horizontal layer
proc place_side_pin {port layer x y} {
  global pin_length
  place_pin -pin_name $port -layer $layer -location [list $x $y] \
    -pin_size [list $pin_length [layer_width $layer]] -force_to_die_boundary
}

# A pin on the north or south edge, along a vertical layer
proc place_north_pin {port layer x y} {
  global pin_length
  place_pin -pin_name $port -layer $layer -location [list $x $y] \
    -pin_size [list [layer_width $layer] $pin_length] -force_to_die_boundary
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed && [[$bterm getSigType] ni {POWER GROUND}]} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne {}} {
    error "pins: [llength $missing] ports without a place, such as [lrange $missing 0 4]"
  }
}
