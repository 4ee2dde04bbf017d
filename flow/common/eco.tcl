# Timing repair on a routed design: extracted timing, repair, legalization of
# the changed cells alone and an incremental route

# Extraction
# The constraints are read again once the parasitics are in, so that the port
# budgets count from the mean arrival on the extracted tree.
proc eco_extract {spef} {
  global rcx_rules eco_max_transition
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  load_constraints_after_tree $::env(FLOW_SDC)
  # This extraction reads slews a few percent kinder than sign-off's, which
  # found 326 ps against 320 ps on a net that passed here, so the stage may
  # hold data slews to a tighter limit of its own
  if {$eco_max_transition ne ""} {
    set_max_transition $eco_max_transition [current_design]
  }
}

# Slacks in ps by corner and the count of each kind of violation
proc eco_violations {} {
  global corners
  set result [dict create]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {kind side} {setup max hold min} {
      dict set result $kind $corner wns [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      dict set result $kind $corner tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
  }
  dict set result count setup [sta::endpoint_violation_count max]
  dict set result count hold [sta::endpoint_violation_count min]
  dict set result count slew [sta::max_slew_violation_count]
  dict set result count cap [sta::max_capacitance_violation_count]
  dict set result count fanout [sta::max_fanout_violation_count]
  dict set result count port [llength [eco_unbuffered_ports]]
  return $result
}

proc eco_total {violations} {
  return [tcl::mathop::+ {*}[dict values [dict get $violations count]]]
}

proc eco_describe {violations} {
  global corners
  set parts {}
  foreach kind {setup hold} {
    set slacks [lmap corner $corners {format "%s %.1f" $corner [dict get $violations $kind $corner wns]}]
    lappend parts "$kind [dict get $violations count $kind] (WNS [join $slacks {, }] ps)"
  }
  foreach kind {slew cap fanout port} {
    lappend parts "$kind [dict get $violations count $kind]"
  }
  return [join $parts ", "]
}

# Snapshots
proc eco_is_filler {master} {
  global filler_cells
  foreach pattern $filler_cells {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Standard cells other than fill: master, place and orientation by name
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [eco_is_filler $master]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets and the pins on each
proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_is_supply $net]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return $nets
}

# Cells added, resized, moved and removed between two snapshots
proc eco_changes {before after} {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict lappend changes resized $name
    } elseif {$old ne $cell} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Legalization
# Every unchanged cell is locked while the new, resized and moved ones find
# their sites, so that no routed neighbour is pushed aside.
proc eco_legalize {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets to route again: new nets, nets whose pins changed and nets on a cell
# that was added, resized or moved. Their old wires are removed.
proc eco_unroute {before_nets changed} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_is_supply $net]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      set touched [expr {[eco_net_pins $net] ne [dict get $before_nets $name]}]
    }
    if {$touched} {
      eco_destroy_wire $net
      lappend nets $name
    }
  }
  return $nets
}

proc eco_destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc eco_router_markers {drc_file} {
  if {![file exists $drc_file]} {
    return 0
  }
  set channel [open $drc_file]
  set markers [llength [lsearch -all -regexp [split [read $channel] "\n"] {^\s*violation type:}]]
  close $channel
  return $markers
}

# Detailed route of the changed nets
# A pin left without an access point (DRT-1231) can stop the route on a net
# that was not touched. The wires of the nets named in the message are then
# removed as well and the route is run again.
proc eco_detailed_route {drc_file attempts} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete -force $drc_file
    if {![catch {detailed_route -output_drc $drc_file \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer} message]} {
      return
    }
    if {![string match "*DRT-1231*" $message] || $attempt == $attempts} {
      error $message
    }
    set freed {}
    foreach word [regexp -all -inline {[^\s'\"]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && ![eco_is_supply $net]} {
        eco_destroy_wire $net
        lappend freed [$net getName]
      }
    }
    if {$freed eq {}} {
      error $message
    }
    puts "eco: detailed route stopped on pin access, [llength $freed] nets unrouted and routed again: [lrange $freed 0 4]"
  }
}

# Ports whose net reaches logic with no buffer between
# Timing repair may remove a port's buffer, and the chip then sees the block's
# logic at its pins. An input counts as buffered when every load is a buffer,
# an output when its driver is one. Clock and constant inputs are left out.
proc eco_is_buffer {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

proc eco_unbuffered_ports {} {
  set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]]
  set found {}
  foreach port [get_ports *] {
    if {$port in $clock_ports} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "input" : "output"}]
    set pins [get_pins -quiet -of_objects $net -filter "direction == $side"]
    if {![llength $pins]} {
      continue
    }
    foreach pin $pins {
      if {![eco_is_buffer [$pin instance]]} {
        lappend found [get_full_name $port]
        break
      }
    }
  }
  return $found
}

# A buffer by each unbuffered port, as the flow's port buffering gives
set eco_port_buffer_cell BUFx2_ASAP7_75t_R

proc eco_buffer_ports {} {
  global eco_port_buffer_cell
  foreach name [eco_unbuffered_ports] {
    set port [get_ports $name]
    set net [get_nets -of_objects $port]
    set stem [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[get_property $port direction] eq "input"} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell $eco_port_buffer_cell -load_pins $loads \
        -buffer_name eco_port_$stem -net_name eco_port_${stem}_net
    } else {
      insert_buffer -buffer_cell $eco_port_buffer_cell -load_pins [list $port] \
        -buffer_name eco_port_$stem -net_name eco_port_${stem}_net
    }
    puts "eco: buffer added at port $name"
  }
}

# Nets with a slew, load or fan-out violation at any corner
proc eco_electrical_nets {} {
  set nets [dict create]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {![llength $net]} {
      error "eco: no net found for the violating pin $name"
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# Slew, load and fan-out repair of the violating nets alone
# Every other net and every cell off those nets is held by dont_touch, since
# repair_design on the whole routed design also buffers long wires that meet
# their limits and resizes drivers on critical paths. The violating nets and
# their cells are freed even where the flow holds them (the scan_en tree), and
# every object takes back its own setting afterwards.
proc eco_repair_electrical {} {
  global repair_max_utilization
  set block [ord::get_db_block]
  set names [eco_electrical_nets]
  puts "eco: electrical repair on [llength $names] nets: [lrange $names 0 4]"
  set free_nets [dict create]
  set free_cells [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the database"
    }
    dict set free_nets $name 1
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  }

  set held {}
  foreach net [$block getNets] {
    if {[eco_is_supply $net]} {
      continue
    }
    lappend held $net [$net isDoNotTouch]
    $net setDoNotTouch [expr {![dict exists $free_nets [$net getName]]}]
  }
  foreach inst [$block getInsts] {
    lappend held $inst [$inst isDoNotTouch]
    $inst setDoNotTouch [expr {![dict exists $free_cells [$inst getName]]}]
  }

  repair_design -slew_margin 0 -cap_margin 0 -max_utilization $repair_max_utilization

  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# One repair of what the extracted timing shows, placed and routed
proc eco_repair_round {violations reports} {
  global repair_max_utilization route_setup_margin
  global hold_margin hold_cells hold_max_buffer_percent dont_use_cells filler_cells

  remove_fillers
  set before_cells [eco_cells]
  set before_nets [eco_nets]

  global_route -start_incremental
  if {[dict get $violations count slew] + [dict get $violations count cap] + [dict get $violations count fanout] > 0} {
    eco_repair_electrical
  }
  if {[dict get $violations count port] > 0} {
    eco_buffer_ports
  }
  if {[dict get $violations count setup] > 0} {
    repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
  }
  if {[dict get $violations count hold] > 0} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent \
      -max_utilization $repair_max_utilization
    set_dont_use $dont_use_cells
  }

  set changes [eco_changes $before_cells [eco_cells]]
  set changed [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      dict set changed $name 1
    }
  }
  eco_legalize $changed
  check_placement

  # Legalization may have moved the changed cells again
  set changes [eco_changes $before_cells [eco_cells]]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      dict set changed $name 1
    }
  }

  filler_placement $filler_cells
  global_connect
  check_placement

  set rerouted [eco_unroute $before_nets $changed]
  global_route -end_incremental
  eco_detailed_route [dict get $reports drc] 3
  set markers [eco_router_markers [dict get $reports drc]]
  if {$markers > 0} {
    error "eco: the detailed route left $markers router violations, see [dict get $reports drc]"
  }
  dict set changes rerouted $rerouted
  return $changes
}

proc eco_write_summary {file first last changes rounds} {
  global corners
  set channel [open $file w]
  puts $channel [format "%-22s %12s %12s" quantity routed after_eco]
  foreach kind {setup hold} {
    foreach corner $corners {
      foreach measure {wns tns} {
        puts $channel [format "%-22s %12.1f %12.1f" "${kind}_${measure}_ps_$corner" \
          [dict get $first $kind $corner $measure] [dict get $last $kind $corner $measure]]
      }
    }
  }
  foreach kind {setup hold slew cap fanout port} {
    puts $channel [format "%-22s %12d %12d" "${kind}_violations" \
      [dict get $first count $kind] [dict get $last count $kind]]
  }
  puts $channel "rounds $rounds"
  foreach kind {added resized moved removed rerouted} {
    set names [expr {[dict exists $changes $kind] ? [dict get $changes $kind] : {}}]
    puts $channel "[expr {$kind eq "rerouted" ? "nets" : "cells"}]_$kind [llength $names]"
  }
  close $channel
}

# Every cell and net that the ECO changed, one a line
proc eco_write_changes {file before after changes} {
  set channel [open $file w]
  foreach name [dict get $changes added] {
    puts $channel "added $name [lindex [dict get $after $name] 0]"
  }
  foreach name [dict get $changes resized] {
    puts $channel "resized $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]"
  }
  foreach kind {moved removed} {
    foreach name [dict get $changes $kind] {
      puts $channel "$kind $name"
    }
  }
  foreach name [lsort [dict get $changes rerouted]] {
    puts $channel "rerouted $name"
  }
  close $channel
}

# Route checks after an ECO: the router's own markers, antennas, supplies and
# macros
proc eco_route_checks {drc_file antenna_file} {
  global results_dir
  set antenna_count [check_antennas -report_file $antenna_file]
  report_routed $drc_file $antenna_count
  set markers [eco_router_markers $drc_file]
  check_result router [expr {$markers == 0}] "$markers router violations"
  check_result antennas [expr {$antenna_count == 0}] "$antenna_count antenna violations"
  check_supplies {VDD VSS}
  check_macros
  finish_checks $results_dir/11_eco_checks.txt
}

# Timing at every corner on the routed wires; repair, place and route only
# where something fails, for up to the given number of rounds. A round that
# leaves as many violations as before ends the repair.
proc eco_run {rounds} {
  global results_dir reports_dir route_drc_report corners
  set spef $results_dir/11_eco.spef
  eco_extract $spef
  set first [eco_violations]
  puts "eco: routed, [eco_describe $first]"

  if {[eco_total $first] == 0} {
    set worst {}
    foreach kind {setup hold} {
      set pairs [lmap corner $corners {list $corner [dict get $first $kind $corner wns]}]
      lassign [lindex [lsort -real -index 1 $pairs] 0] corner slack
      lappend worst [format "%s WNS %.1f ps at %s" $kind $slack $corner]
    }
    puts "eco: nothing to repair ([join $worst {, }], slew 0, cap 0, fanout 0, port 0)"
    eco_write_summary $reports_dir/eco.txt $first $first {} 0
    return
  }

  set start_cells [eco_cells]
  set rerouted [dict create]
  set reports [dict create drc $reports_dir/eco_$route_drc_report]
  set violations $first
  set round 0
  while {[eco_total $violations] > 0 && $round < $rounds} {
    incr round
    set changes [eco_repair_round $violations $reports]
    foreach name [dict get $changes rerouted] {
      dict set rerouted $name 1
    }
    puts [format "eco: round %d, %d cells added, %d resized, %d moved, %d removed, %d nets routed again" $round \
      [llength [dict get $changes added]] [llength [dict get $changes resized]] \
      [llength [dict get $changes moved]] [llength [dict get $changes removed]] \
      [llength [dict get $changes rerouted]]]
    set previous [eco_total $violations]
    eco_extract $spef
    set violations [eco_violations]
    puts "eco: after round $round, [eco_describe $violations]"
    if {[eco_total $violations] >= $previous} {
      break
    }
  }

  set changes [eco_changes $start_cells [eco_cells]]
  dict set changes rerouted [dict keys $rerouted]
  puts [format "eco: in all %d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]] [dict size $rerouted]]
  foreach kind {setup hold} {
    foreach corner $corners {
      puts [format "eco: %s at %s, WNS %.1f ps -> %.1f ps, TNS %.1f ps -> %.1f ps" $kind $corner \
        [dict get $first $kind $corner wns] [dict get $violations $kind $corner wns] \
        [dict get $first $kind $corner tns] [dict get $violations $kind $corner tns]]
    }
  }
  eco_write_summary $reports_dir/eco.txt $first $violations $changes $round
  eco_write_changes $reports_dir/eco_changes.txt $start_cells [eco_cells] $changes

  eco_route_checks [dict get $reports drc] $reports_dir/eco_antenna.rpt
  if {[eco_total $violations] > 0} {
    error "eco: [eco_total $violations] violations remain after $round rounds: [eco_describe $violations]"
  }
}
