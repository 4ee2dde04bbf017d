# Hand-off SDC of one level, mode and corner, resolved by the timer on the routed level

set session $::env(SDC_SESSION)
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set out_dir $::env(SDC_OUT)
set design mld_$level
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
file mkdir $out_dir

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "sdc: missing or empty input $path"
  }
  return $path
}

set figures [open $out_dir/figures.txt w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "sdc: $key $value"
}
figure session $session
figure level $level
figure mode $mode

# Views of the corner
# The platform's corner loop leaves its own value in corner.
set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/../flow/common/platform.tcl
set corner $::env(SDC_CORNER)
figure corner $corner
set libraries $liberty($corner)
set lefs [concat [list $tech_lef] $cell_lefs]
if {$level eq "top"} {
  set tile_dir $::env(SDC_TILE_DIR)
  lappend libraries $tile_dir/mld_tile_$corner.lib
  lappend lefs $tile_dir/mld_tile.lef
  foreach master $sram_masters {
    lappend libraries $platform_dir/lib/NLDM/$master.lib
    lappend lefs $platform_dir/lef/$master.lef
  }
}
foreach file [concat $libraries $lefs] {
  need_file $file
}
set netlist [need_file $::env(SDC_NETLIST)]
set spef [need_file $::env(SDC_SPEF)]
set sdc [need_file $::env(SDC_FILE)]
figure netlist $netlist
figure spef $spef
figure sdc $sdc

# Routed level
foreach library $libraries {
  read_liberty $library
}
foreach lef $lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $design

# Parasitics
# Macro outputs that drive nothing have no net in the SPEF, so only
# unannotated drivers with a load count.
read_spef $spef
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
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
figure unannotated_loaded_drivers $loaded
if {$loaded > 0} {
  error "sdc: $loaded drivers with a load have no parasitics"
}

# Constraints
# The source SDC is read in sign-off's mode: the layout's mode name unset and
# the tree marked as built, so that port budgets count from the registers'
# mean clock arrival at this corner. The hand-off SDC is read as it stands,
# with the sign-off installation out of reach.
if {[info exists ::mld_layout_mode]} {
  error "sdc: mld_layout_mode is set, which gives the layout's merged mode"
}
if {$session eq "write"} {
  set ::clock_tree_built 1
} elseif {$session eq "check"} {
  if {[file readable /opt/signoff/sdc.tcl]} {
    error "sdc: the sign-off installation is readable in the check session"
  }
  foreach {name value} [array get ::env] {
    if {[string match -nocase *signoff* "$name $value"]} {
      error "sdc: the environment names the sign-off installation in $name"
    }
  }
  figure signoff_installation hidden
} else {
  error "sdc: unknown session $session"
}
set read_failed [catch {tee -variable messages -quiet [list read_sdc $sdc]} read_error]
if {$read_failed} {
  append messages "\nERROR $read_error"
}
set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|Error|Warning}]
figure read_faults [llength $faults]
foreach line $faults {
  puts "sdc: read: $line"
}
if {$read_failed} {
  error "sdc: read_sdc $sdc failed: $read_error"
}
if {$session eq "write"} {
  set_propagated_clock [all_clocks]
}

# Timing figures, compared between the two sessions
figure setup_wns_ps [format %.4f [worst_slack -max]]
figure hold_wns_ps [format %.4f [worst_slack -min]]
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
set unconstrained [lsort [split [string trim $unconstrained] "\n"]]
set channel [open $out_dir/check_setup.txt w]
puts $channel [join $unconstrained "\n"]
close $channel
figure check_setup_lines [llength $unconstrained]

# Worst slack through each port, setup and hold
proc port_slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  return [format %.4f $value]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set channel [open $out_dir/ports.csv w]
puts $channel "port,setup_ps,hold_ps"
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
  puts $channel "$name,[port_slack $port slack_max],[port_slack $port slack_min]"
  incr count
}
close $channel
figure ports $count

# Hand-off SDC
# The port budgets come out with the reference register that this corner
# chose, so every corner has a file of its own.
if {$session eq "write"} {
  set written $out_dir/written.sdc
  write_sdc -no_timestamp -digits 4 $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel

  # The timer writes the SRAMs' derates in no fixed order, so each run of
  # derates is sorted to keep the file the same from run to run.
  set body {}
  set derates {}
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      lappend derates $line
      continue
    }
    lappend body {*}[lsort $derates] $line
    set derates {}
  }
  lappend body {*}[lsort $derates]
  set target $::env(SDC_WRITE)
  set channel [open $target w]
  puts $channel "# $design, $mode mode at $corner (ps, fF)"
  puts $channel "# Written by scripts/write_sdc.tcl from [file tail $sdc], read in sign-off's mode on the"
  puts $channel "# routed netlist and its SPEF. Port budgets count from the clock pin of the register"
  puts $channel "# that stands for the mean clock arrival at $corner. The reasons for the exceptions stand in"
  puts $channel "# [file tail $sdc]."
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel [join $body "\n"]
  close $channel
  figure written [file normalize $target]
}

figure complete 1
close $figures
