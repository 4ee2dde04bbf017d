# Second change of function on spare cells
# A later patch may also give new connections to spares that an earlier
# patch took, as long as no instance changes.

# A spare that an earlier patch took gets new connections. Every input is
# given again, so that the patch shows the cell's whole function, and an
# output that is named moves to its new net.
set patch_rewired {}

proc spare_rewire {name connections} {
  global patch_rewired patch_taken
  set inst [patch_inst $name]
  if {![string match spare_* $name]} {
    error "patch: $name is not a spare cell"
  }
  if {$name in $patch_rewired || $name in $patch_taken} {
    error "patch: $name is taken twice"
  }
  set sequential [[$inst getMaster] isSequential]
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$sequential && $pin in {CLK SE SI QN}} {
      continue
    }
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_low [$net getName]]} {
      set in_use 1
    }
  }
  if {!$in_use} {
    error "patch: $name was not taken by an earlier patch, so spare_cell takes it"
  }

  set moves {}
  foreach {pin source} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $name has no pin $pin"
    }
    if {[$iterm isOutputSignal]} {
      if {[lindex $source 0] ne "net"} {
        error "patch: output $name/$pin can only move to a net of the patch"
      }
      lappend moves $iterm [patch_net [lindex $source 1]]
    } else {
      lappend moves $iterm [patch_source $source $inst]
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && !($sequential && $pin in {CLK SE SI}) && ![dict exists $connections $pin]} {
      error "patch: $name/$pin is not given a source"
    }
  }
  foreach {iterm net} $moves {
    patch_connect $iterm $net
  }
  lappend patch_rewired $name
}

# Nets of the patches after the change
# A net that lost every pin is removed. Any other net of the patches must
# have exactly one driver and at least one load.
proc patch_sweep_nets {prefix} {
  set removed {}
  set bad {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![string match $prefix* $name]} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$drivers == 0 && $loads == 0 && [$net getBTerms] eq {}} {
      lappend removed $name
      odb::dbNet_destroy $net
    } elseif {$drivers != 1 || $loads == 0} {
      lappend bad "$name ($drivers drivers, $loads loads)"
    }
  }
  if {$bad ne {}} {
    error "patch: nets left without one driver and a load: [join $bad {, }]"
  }
  return $removed
}
