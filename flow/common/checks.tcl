# Checks of a placed design that must hold before any later stage is worth running

set check_failures {}

proc check_result {name ok message} {
  global check_failures
  if {$ok} {
    puts "checks: pass $name: $message"
  } else {
    puts "checks: FAIL $name: $message"
    lappend check_failures $name
  }
}

proc first_lines {text count} {
  return [join [lrange [split [string trim $text] "\n"] 0 [expr {$count - 1}]] "\n  "]
}

# Every SDC command must find what it names, so the file is read without a warning
proc check_constraints_read {sdc} {
  global rc_script dont_use_cells
  tee -variable messages -quiet [list read_sdc $sdc]
  source $rc_script
  set_dont_use $dont_use_cells
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
  check_result constraints [expr {$warnings eq {}}] \
    "[llength $warnings] warnings while reading [file tail $sdc][expr {$warnings eq {} ? "" : ":\n  [first_lines [join $warnings "\n"] 10]"}]"
}

# Every endpoint and port timed, every register clocked
proc check_constrained {} {
  # a first timing update prints the libraries' own warnings before the check
  report_worst_slack -max > /dev/null
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
  set messages [string trim $messages]
  check_result constrained [expr {$messages eq ""}] \
    [expr {$messages eq "" ? "no unconstrained endpoint, unclocked register or port without a delay" : "\n  [first_lines $messages 12]"}]
}

# Macros placed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  check_result macros [expr {$faults eq {}}] \
    "[llength $macros] macros, [llength $faults] faults[expr {$faults eq {} ? "" : ":\n  [join [lrange $faults 0 9] "\n  "]"}]"
}

# Every supply pin on a supply net of its kind, and each supply net's own
# shapes joined (cells are not yet on their rows after global placement)
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check_result supply_pins [expr {$open eq {}}] \
    "[llength $open] of $pins supply pins unconnected[expr {$open eq {} ? "" : ", such as [lrange $open 0 4]"}]"
  foreach name $nets {
    set ok [expr {![catch {check_power_grid -net $name -floorplanning} message]}]
    check_result "grid_$name" $ok [expr {$ok ? "$name shapes all connected" : $message}]
  }
}

proc finish_checks {file} {
  global check_failures
  if {$check_failures ne {}} {
    error "checks: [llength $check_failures] failed: $check_failures"
  }
  set channel [open $file w]
  puts $channel "all checks passed"
  close $channel
}
