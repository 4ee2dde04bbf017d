# Objects of the top's crossing constraints against a routed top

set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/../flow/common/platform.tcl

set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set report_lines {}
set faults 0

proc line {text} {
  lappend ::report_lines $text
}

proc fault {text} {
  incr ::faults
  line "FAIL $text"
}

proc write_report {verdict} {
  line $verdict
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join $::report_lines "\n"]
  close $channel
  puts [join $::report_lines "\n"]
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
  return $path
}

# Expected clock of each register, by name or glob pattern
proc expected_clock {name} {
  foreach {pattern clock} $::expected {
    if {[string match $pattern $name]} {
      return $clock
    }
  }
  return ""
}

proc run_check {} {
  global liberty platform_dir sram_masters

  set netlist [need_file $::env(CHECK_NETLIST)]
  set mode_sdc [need_file $::env(CHECK_MODE_SDC)]
  set checked_sdc [need_file $::env(CHECK_SDC)]
  set tile_liberty [need_file $::env(CHECK_TILE_LIBERTY)]
  set ::expected {}
  foreach entry $::env(CHECK_CLOCKS) {
    if {![regexp {^([^=]+)=([^=]+)$} $entry -> pattern clock]} {
      error "expected clock '$entry' is not NAME=CLOCK"
    }
    lappend ::expected $pattern $clock
  }
  if {$::expected eq {}} {
    error "no expected clock given"
  }
  line "constraint: $checked_sdc"
  line "netlist: $netlist"
  line "mode: $mode_sdc"
  line ""

  # Design at the slow corner, with the tile and SRAM views
  foreach library [concat $liberty(ss) [list $tile_liberty] \
                     [lmap master $sram_masters { string cat $platform_dir/lib/NLDM/$master.lib }]] {
    read_liberty [need_file $library]
  }
  read_verilog $netlist
  link_design mld_top

  # The mode's clocks, as sign-off reads them. The mode file sources the
  # checked file too, before any query is recorded, and its constants are
  # kept for an exception that they block.
  unset -nocomplain ::mld_layout_mode
  set ::constants {}
  rename set_case_analysis checked_set_case_analysis
  proc set_case_analysis {args} {
    lappend ::constants [lindex $args end-1] [lindex $args end]
    uplevel 1 [linsert $args 0 checked_set_case_analysis]
  }
  read_sdc $mode_sdc
  rename set_case_analysis {}
  rename checked_set_case_analysis set_case_analysis
  set registers {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      dict lappend registers [get_full_name $cell] [get_name $clock]
    }
  }
  if {[dict size $registers] == 0} {
    error "no clocked register in $netlist"
  }

  # Every query and exception of the checked file is recorded as it is read.
  # The timer reads each caller's command as a list to find the file's line,
  # so the wrappers pass their arguments on without the {*} syntax.
  set ::queries {}
  foreach command {get_cells get_pins get_nets get_ports} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [linsert $args 0 checked_COMMAND]]
      lappend ::queries [list COMMAND $args $found]
      return $found
    }]
  }
  set ::exceptions {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
      lappend ::exceptions [list COMMAND $args]
      uplevel 1 [linsert $args 0 checked_COMMAND]
    }]
  }
  if {[catch {read_sdc $checked_sdc} message]} {
    fault "the constraint file stops with: $message"
  }
  if {$::queries eq {}} {
    fault "the constraint file names no object"
  }

  # Each query must match, each of its names on its own, and each cell or
  # pin must be a register of its clock. A query by -of_objects or -filter
  # is judged on what it found as a whole.
  foreach query $::queries {
    lassign $query command arguments found
    set flags [lsearch -all -inline -glob $arguments -*]
    if {[llength [lsearch -all -inline -regexp $flags {^-(of_objects|filter)$}]] == 0} {
      foreach pattern [concat {*}[lsearch -all -inline -not -glob $arguments -*]] {
        if {[llength [checked_$command -quiet {*}$flags $pattern]] == 0} {
          fault "$command $pattern matches nothing"
        }
      }
    }
    if {[llength $found] == 0} {
      fault "$command [join $arguments] finds nothing"
      continue
    }
    foreach object $found {
      set name [get_full_name $object]
      switch $command {
        get_cells { set cell $name }
        get_pins { set cell [get_full_name [checked_get_cells -of_objects $object]] }
        default {
          line "ok   $command $name exists"
          continue
        }
      }
      set master [get_property [checked_get_cells $cell] ref_name]
      set clock [expected_clock $cell]
      if {![dict exists $registers $cell]} {
        fault "$cell ($master) is not a register on any clock"
      } elseif {$clock eq ""} {
        fault "$cell ($master) has no expected clock"
      } elseif {[dict get $registers $cell] ne [list $clock]} {
        fault "$cell ($master) is on [join [dict get $registers $cell] {, }], expected $clock"
      } else {
        line "ok   $cell ($master) on $clock"
      }
    }
  }

  # Each exception between registers must cover a path. One that covers a
  # path only with the mode's constants at 0, as in the functional mode, is a
  # note, because both modes read the same crossings file and scan_en at 1
  # blocks the D pins in shift. Constants at 0 would open no scan path.
  set blocked {}
  foreach exception $::exceptions {
    lassign $exception command arguments
    set ends {}
    foreach key {-from -to} {
      set at [lsearch -exact $arguments $key]
      if {$at >= 0 && $at + 1 < [llength $arguments]} {
        dict set ends $key [lindex $arguments $at+1]
      }
    }
    if {![dict exists $ends -from] || ![dict exists $ends -to]} {
      line "note $command without both -from and -to is not traced"
      continue
    }
    set from [dict get $ends -from]
    set to [dict get $ends -to]
    if {[llength $from] == 0 || [llength $to] == 0} {
      continue
    }
    set missing [missing_ends $from $to]
    if {$missing eq {}} {
      line "ok   $command from [object_names $from] to [object_names $to] covers a path at every end"
    } else {
      lappend blocked [list $command $from $to $missing]
    }
  }
  if {$blocked eq {}} {
    return
  }

  set functional 1
  foreach {value objects} $::constants {
    if {$value ne "0"} {
      set functional 0
      unset_case_analysis $objects
      set_case_analysis 0 $objects
    }
  }
  foreach entry $blocked {
    lassign $entry command from to missing
    if {!$functional && [missing_ends $from $to] eq {}} {
      line "note $command from [object_names $from] to [object_names $to] covers a path only in the functional mode"
      continue
    }
    foreach end $missing {
      lassign $end side object
      if {$side eq "from"} {
        fault "$command: no path from [get_full_name $object] to [object_names $to]"
      } else {
        fault "$command: no path to [get_full_name $object] from [object_names $from]"
      }
    }
  }
}

# Ends of an exception that no path reaches, as side and object pairs
proc missing_ends {from to} {
  set missing {}
  foreach object $from {
    if {![has_path [list $object] $to]} {
      lappend missing [list from $object]
    }
  }
  foreach object $to {
    if {![has_path $from [list $object]]} {
      lappend missing [list to $object]
    }
  }
  return $missing
}

# Long lists are cut after three names
proc object_names {objects} {
  set names [lmap object [lrange $objects 0 2] { get_full_name $object }]
  if {[llength $objects] > 3} {
    lappend names "and [expr {[llength $objects] - 3}] more"
  }
  join $names " "
}

# A timing path of either kind, constrained or not
proc has_path {from to} {
  foreach delay {max min} {
    if {[llength [find_timing_paths -from $from -to $to -path_delay $delay -unconstrained]] > 0} {
      return 1
    }
  }
  return 0
}

if {[catch run_check message]} {
  line "sdc-check: $message"
  write_report "SDC OBJECTS ERROR"
  exit 2
}
line ""
if {$faults > 0} {
  write_report "SDC OBJECTS FAIL"
  exit 1
}
write_report "SDC OBJECTS PASS"
exit 0
