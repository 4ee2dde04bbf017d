# Port budgets of one constraint file, read in a plain Tcl interpreter
# Usage: tclsh scripts/sdc_budgets.tcl FILE [PERIOD]
# Every SDC command is a stub: the port delays and path bounds are printed one
# a line, "input|output|max_delay MAX|MIN VALUE OBJECT". With PERIOD, the speed
# grade's file sets that period in place of its own, so that a value written
# by hand in place of one derived from the setting stands out. A command that
# no stub knows stops the run, so nothing is left unread.

if {[llength $argv] < 1} {
  puts stderr "usage: tclsh sdc_budgets.tcl FILE \[PERIOD\]"
  exit 2
}
set sdc_file [lindex $argv 0]
set probe_period [lindex $argv 1]

set sdc [interp create]

# Commands whose effect the budgets do not need
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                 set_driving_cell set_load set_false_path set_multicycle_path} {
  interp alias $sdc $command {} ignore
}
proc ignore {args} {
  return ""
}

# Object queries return the names they were given
foreach command {get_ports get_clocks get_cells get_pins get_nets get_lib_cells} {
  interp alias $sdc $command {} query
}
proc query {args} {
  set names {}
  foreach arg $args {
    if {![string match -* $arg]} {
      lappend names {*}$arg
    }
  }
  return $names
}
interp alias $sdc all_inputs {} query all_inputs
interp alias $sdc all_outputs {} query all_outputs

# Clock arrival helper of the sign-off command's SDC support
interp alias $sdc at_mean_arrival {} at_mean_arrival
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

# Delays and bounds: the value and each object, one line each
proc budget {kind args} {
  set side MAX_MIN
  set value ""
  set objects {}
  set skip 0
  foreach arg $args {
    if {$skip} {
      set skip 0
      continue
    }
    switch -- $arg {
      -max { set side MAX }
      -min { set side MIN }
      -clock - -from - -to - -through - -reference_pin {
        if {$arg in {-from -to -through}} {
          set skip 0
          set next_is $arg
          continue
        }
        set skip 1
      }
      -add_delay - -clock_fall - -ignore_clock_latency - -network_latency_included - -source_latency_included {}
      default {
        if {[info exists next_is]} {
          lappend objects "$next_is:[join $arg ,]"
          unset next_is
        } elseif {$value eq "" && [string is double -strict $arg]} {
          set value $arg
        } else {
          lappend objects {*}$arg
        }
      }
    }
  }
  if {$value eq ""} {
    error "sdc_budgets: $kind without a value: $args"
  }
  foreach object $objects {
    puts "$kind $side $value $object"
  }
}
interp alias $sdc set_input_delay {} budget input
interp alias $sdc set_output_delay {} budget output
interp alias $sdc set_max_delay {} budget max_delay

# Sourced files: the sign-off command's SDC support is replaced by the helper
# above, the speed grade's file may take the probe period, others are read
interp hide $sdc source
interp alias $sdc source {} source_file
proc source_file {path} {
  global sdc probe_period
  if {[string match */signoff/sdc.tcl $path]} {
    return ""
  }
  if {[file tail $path] eq "grade.sdc" && $probe_period ne ""} {
    interp eval $sdc [list set ::clk_period $probe_period]
    return ""
  }
  interp invokehidden $sdc source $path
}

# Anything else is unknown here and fails the run
interp eval $sdc {
  proc unknown {args} {
    error "sdc_budgets: no stub for [lindex $args 0]"
  }
}

if {[catch {interp invokehidden $sdc source $sdc_file} message]} {
  puts stderr "sdc_budgets: $sdc_file: $message"
  exit 1
}
