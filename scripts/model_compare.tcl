# Port slacks of one level in one mode at one corner, timed either routed or through its Liberty model

set session $::env(MODEL_SESSION)
set level $::env(MODEL_LEVEL)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set out_dir $::env(MODEL_OUT)
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
file mkdir $out_dir

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "model: missing or empty input $path"
  }
  return $path
}

set figures [open $out_dir/figures.txt w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "model: $key $value"
}
figure session $session
figure level $level
figure mode $mode
figure corner $corner

# Inputs
set sdc [need_file $::env(MODEL_SDC)]
if {$session eq "routed"} {
  # The platform's corner loop leaves its own value in corner.
  set platform_dir $::env(PLATFORM_DIR)
  source [file dirname [info script]]/../flow/common/platform.tcl
  set corner $::env(MODEL_CORNER)
  set netlist [need_file $::env(MODEL_NETLIST)]
  set spef [need_file $::env(MODEL_SPEF)]
  set libraries $liberty($corner)
  if {$level eq "top"} {
    lappend libraries $::env(MODEL_TILE_LIBERTY)
    foreach master $sram_masters {
      lappend libraries $platform_dir/lib/NLDM/$master.lib
    }
  }
  set design mld_$level
} elseif {$session eq "model"} {
  set netlist [need_file $::env(MODEL_WRAPPER)]
  set libraries [list $::env(MODEL_LIBERTY)]
  set design mld_${level}_wrapper
} else {
  error "model: unknown session $session"
}
foreach library $libraries {
  need_file $library
}
figure netlist $netlist
figure sdc $sdc

# Design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design -no_black_boxes $design

# Parasitics
# SRAM and tile outputs that drive nothing have no net in the SPEF, so only
# unannotated drivers with a load count against it.
if {$session eq "routed"} {
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "model: no driver count in the annotation report"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  figure unannotated_drivers $unannotated
  figure unannotated_loaded_drivers $loaded
  if {$loaded > 0} {
    error "model: $loaded drivers with a load have no parasitics"
  }
}

# Constraints
# The routed level reads the functional SDC as sign-off does. The shift SDC is
# read with scan_en free, in the layout's merged mode, as flat timing reads it,
# because OpenSTA passes no rising edge through an ICG cell whose SE is held
# at 1. Every SI path is then timed at the shift period, along with the
# functional paths. The crossed scan_en pairs of the top are cut as in the
# layout flow's functional SDC, since held scan_en has no such paths. The
# model's SDC is generated from what the routed session wrote.
if {$session eq "routed"} {
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    set ::mld_layout_mode merged
  } else {
    unset -nocomplain ::mld_layout_mode
  }
  read_sdc $sdc
  if {$mode eq "shift" && $level eq "top"} {
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  }
  figure scan_en [expr {[info exists ::mld_layout_mode] ? "free" : "held"}]
} else {
  read_sdc $sdc
}

# The model's clocks are propagated as well, over wires without delay. With
# an ideal clock the timer takes the model's min and max clock_tree_path off
# every arc, so its outputs came 140 ps early at FF.
set_propagated_clock [all_clocks]

# Reference registers of the port budgets, early and late rising arrival
# The rest of the session reads these from the names at_mean_arrival kept.
if {$session eq "routed"} {
  set references [open $out_dir/references.csv w]
  puts $references "clock,pin,early_ps,late_ps"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set found [array names ::clock_arrival::chosen $name,*]
    if {[llength $found] != 1} {
      error "model: [llength $found] reference pins for clock $name"
    }
    set pin $::clock_arrival::chosen([lindex $found 0])
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
      if {![string is double -strict $time] || abs($time) > 1e20} {
        error "model: reference pin [get_full_name $pin] of $name has no arrival"
      }
    }
    puts $references [format "%s,%s,%.3f,%.3f" $name [get_full_name $pin] $early $late]
  }
  close $references
  write_sdc -no_timestamp -digits 4 $out_dir/routed.sdc
}

# Worst slack through each port, setup and hold
# A port's slack is that of the worst path starting or ending there.
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
# A port that reaches no check (a constant, or a pin without an arc) still
# gets a slack against a required time of zero, minus its own arrival for
# setup and its arrival for hold. Such a slack counts as untimed.
proc slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  set pin [sta::get_port_pin $port]
  if {$property eq "slack_max"} {
    set arrival [expr {-max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  } else {
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  }
  if {abs($value - $arrival) < 0.01} {
    return untimed
  }
  return [format %.3f $value]
}
set ports [open $out_dir/ports.csv w]
puts $ports "port,direction,setup_ps,hold_ps"
set by_name {}
foreach port [get_ports *] {
  dict set by_name [get_full_name $port] $port
}
set count 0
foreach name [lsort -dictionary [dict keys $by_name]] {
  if {[dict exists $clock_ports $name]} {
    continue
  }
  set port [dict get $by_name $name]
  puts $ports "$name,[get_property $port direction],[slack $port slack_max],[slack $port slack_min]"
  incr count
}
close $ports
figure ports $count
figure setup_wns_ps [format %.3f [expr {1e12 * [sta::worst_slack_cmd max]}]]
figure hold_wns_ps [format %.3f [expr {1e12 * [sta::worst_slack_cmd min]}]]

figure complete 1
close $figures
