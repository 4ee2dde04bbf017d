# Metal-only change of function on spare cells

# A patch names each spare cell that it takes and what each of its pins
# joins: a net of the patch, the net at a pin of the base, the nearest copy
# of such a net in its buffer tree, or the group's tie. Only connections
# change, so every instance keeps its master and place.

# Patch nets are made on first use
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc patch_pin_net {inst_name pin} {
  set iterm [[patch_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc patch_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "patch: no connected port $port"
  }
  return [$bterm getNet]
}

proc patch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The copies of a net's signal through buffers and delay cells, with their
# polarity through inverters (0 same, 1 inverted)
proc patch_buffer_tree {net} {
  set found [list $net 0]
  set queue [list $net 0]
  set seen [dict create [$net getName] 1]
  while {$queue ne {}} {
    set queue [lassign $queue current polarity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next_polarity $polarity
      } elseif {[regexp {^INV} $master]} {
        set next_polarity [expr {1 - $polarity}]
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {[dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      lappend found $next $next_polarity
      lappend queue $next $next_polarity
    }
  }
  return $found
}

# The copy of the same polarity with a pin nearest the cell. A port's own
# net is left out, because every load of an input port is its buffer.
proc patch_nearest_copy {net inst} {
  lassign [patch_centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach {copy polarity} [patch_buffer_tree $net] {
    if {$polarity != 0 || [$copy getBTerms] ne {}} {
      continue
    }
    foreach iterm [$copy getITerms] {
      lassign [patch_centre [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "patch: no copy of [$net getName] to tap"
  }
  return $best
}

# The buffer that drives an output port
proc patch_port_buffer {port} {
  foreach iterm [[patch_port_net $port] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "patch: $port is driven by [$inst getName], not a buffer"
      }
      return [$inst getName]
    }
  }
  error "patch: nothing drives $port"
}

# Logic of the base found by what it computes
# A net is taken when its combinational fan-in ends exactly on the given
# register pins and it gives the expected value for every vector, each
# vector being a list of the pins' values and the expected output. The
# cells' functions come from the Liberty views.
proc patch_function_expr {inst pin} {
  global patch_function_cache
  set master [[$inst getMaster] getName]
  if {![info exists patch_function_cache($master/$pin)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "patch: no Liberty pin $master/$pin"
    }
    set function [get_property $lib_pin function]
    set function [string map {* " && " + " || "} $function]
    set patch_function_cache($master/$pin) [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)}]
  }
  return $patch_function_cache($master/$pin)
}

proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc patch_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Register pins that a net's fan-in reaches, or {} where it reaches anything else
proc patch_support {net inputs depth} {
  if {[dict exists $inputs [$net getName]]} {
    return [list [$net getName]]
  }
  set driver [patch_driver $net]
  if {$depth == 0 || $driver eq "" || [$net getBTerms] ne {} || ![patch_combinational [$driver getInst]]} {
    return {}
  }
  set support {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set part [patch_support [$iterm getNet] $inputs [expr {$depth - 1}]]
    if {$part eq {}} {
      return {}
    }
    lappend support {*}$part
  }
  return [lsort -unique $support]
}

proc patch_evaluate {net inputs} {
  if {[dict exists $inputs [$net getName]]} {
    return [dict get $inputs [$net getName]]
  }
  set driver [patch_driver $net]
  set inst [$driver getInst]
  array set value {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set value([[$iterm getMTerm] getName]) [patch_evaluate [$iterm getNet] $inputs]
    }
  }
  return [expr [subst -nocommands -nobackslashes [patch_function_expr $inst [[$driver getMTerm] getName]]] ? 1 : 0]
}

proc patch_function_net {pins vectors inst} {
  set names {}
  foreach pin $pins {
    lappend names [[patch_pin_net {*}$pin] getName]
  }
  set inputs [dict create]
  foreach name $names {
    dict set inputs $name 0
  }
  set wanted [lsort -unique $names]

  # Nets up to eight cells downstream of the pins
  set block [ord::get_db_block]
  set frontier [lmap name $names {$block findNet $name}]
  set seen [dict create]
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![patch_combinational $cell] || [string match spare_* [$cell getName]]} {
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
            dict set seen [[$output getNet] getName] 1
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  lassign [patch_centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach name [lsort [dict keys $seen]] {
    set net [$block findNet $name]
    if {[$net getBTerms] ne {} || [patch_support $net $inputs 12] ne $wanted} {
      continue
    }
    set matches 1
    foreach vector $vectors {
      lassign $vector values expected
      set assignment [dict create]
      foreach name_of_pin $names value $values {
        dict set assignment $name_of_pin $value
      }
      if {[patch_evaluate $net $assignment] != $expected} {
        set matches 0
        break
      }
    }
    if {!$matches} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [patch_centre [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "patch: no net of the base computes the given function"
  }
  puts "patch: [$best getName] computes the function asked for [$inst getName]"
  return $best
}

# A source: {net NAME}, {pin INSTANCE PIN}, {tap INSTANCE PIN},
# {tap_port PORT}, {port_buffer_input PORT}, {function PINS VECTORS}, high or
# low
proc patch_source {source inst} {
  set group [regsub {_[a-z0-9]+$} [$inst getName] {}]
  switch -- [lindex $source 0] {
    net {
      return [patch_net [lindex $source 1]]
    }
    pin {
      return [patch_pin_net [lindex $source 1] [lindex $source 2]]
    }
    tap {
      return [patch_nearest_copy [patch_pin_net [lindex $source 1] [lindex $source 2]] $inst]
    }
    tap_port {
      return [patch_nearest_copy [patch_port_net [lindex $source 1]] $inst]
    }
    port_buffer_input {
      return [patch_pin_net [patch_port_buffer [lindex $source 1]] A]
    }
    function {
      return [patch_function_net [lindex $source 1] [lindex $source 2] $inst]
    }
    low {
      return [patch_pin_net ${group}_tielo0 L]
    }
    high {
      set tie [patch_inst ${group}_tiehi0]
      set output [$tie findITerm H]
      if {[$output getNet] eq "NULL"} {
        patch_connect $output [patch_net ${group}_tie_high]
      }
      return [$output getNet]
    }
    default {
      error "patch: unknown source $source"
    }
  }
}

# A pin leaves its net and joins another; dont_touch on either is lifted
# for the change and set back after it
proc patch_connect {iterm net} {
  set old [$iterm getNet]
  set flags {}
  foreach object [concat [expr {$old eq "NULL" ? {} : [list $old]}] [list $net [$iterm getInst]]] {
    lappend flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
}

# One spare cell of the patch: pin and source pairs. The spare must still be
# unused: every input on its group's low tie, its output open (a flop's on
# its chain).
set patch_taken {}

proc spare_cell {name connections} {
  global patch_taken
  set inst [patch_inst $name]
  if {![string match spare_* $name]} {
    error "patch: $name is not a spare cell"
  }
  if {$name in $patch_taken} {
    error "patch: $name is taken twice"
  }
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$sequential && $pin in {CLK SE SI QN}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
      error "patch: $name/$pin is in use already"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "patch: $name/$pin drives a net already"
    }
  }

  # Sources are found before any pin moves
  set moves {}
  foreach {pin source} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $name has no pin $pin"
    }
    lappend moves $iterm [patch_source $source $inst]
  }
  foreach {iterm net} $moves {
    patch_connect $iterm $net
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && !($sequential && $pin in {CLK SE SI}) && ![dict exists $connections $pin]} {
      error "patch: $name/$pin is not given a source"
    }
  }
  lappend patch_taken $name
}

# An input pin of the base moves to a net of the patch
proc patch_reconnect {inst_name pin source} {
  set inst [patch_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "patch: $inst_name has no input $pin"
  }
  patch_connect $iterm [patch_source $source $inst]
}

# Every instance with its master, place, orientation and status
proc patch_instances {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
