# Register file read paths of the routed tile at one corner, in the functional mode as sign-off reads it

set platform_dir $::env(PLATFORM_DIR)
set script_dir [file dirname [info script]]
source $script_dir/../flow/common/platform.tcl
source $script_dir/../flow/tile/settings.tcl

# The platform's corner loop leaves its own value in corner.
set corner $::env(REGFILE_CORNER)
set out_dir $::env(REGFILE_OUT)
if {[info exists ::env(REGFILE_PATTERN)]} {
  set regfile_pattern $::env(REGFILE_PATTERN)
}
file mkdir $out_dir

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "regfile: missing or empty input $path"
  }
  return $path
}

proc ps {seconds} {
  format %.2f [expr {1e12 * $seconds}]
}

set figures [open $out_dir/figures.txt w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "regfile: $key $value"
}

# Inputs
set netlist [need_file $::env(REGFILE_NETLIST)]
set spef [need_file $::env(REGFILE_SPEF)]
set sdc [need_file $::env(REGFILE_SDC)]
set libraries $liberty($corner)
foreach library $libraries {
  need_file $library
}
figure corner $corner
figure netlist $netlist
figure spef $spef
figure sdc $sdc
figure pattern $regfile_pattern

# Design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design -no_black_boxes mld_tile

# Parasitics
# Outputs that drive nothing have no net in the SPEF, so only unannotated
# drivers with a load count against it.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "regfile: no driver count in the annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
figure unannotated_loaded_drivers $loaded
if {$loaded > 0} {
  error "regfile: $loaded drivers with a load have no parasitics"
}

# Constraints
# The SDC takes its mode from the line below, which must give the mode that
# sign-off reads (scan_en held at 0). The SPEF is read again after the SDC,
# as sign-off does, because the port budgets ask for arrivals and the timer
# then keeps each net's reduced model.
set ::clock_tree_built 1
unset -nocomplain ::mld_layout_mode
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

# A scan_en left free starts a path to every SE pin, so any such path means
# the SDC did not take sign-off's mode from the line above.
set scan_en_paths [llength [find_timing_paths -from [get_ports scan_en] -path_delay min_max]]
if {$scan_en_paths > 0} {
  error "regfile: scan_en is not held by case analysis; check the mode line against the SDC"
}
figure scan_en by_case_analysis

# Register file group, as the layout flow groups it
set regfile_flops {}
foreach cell [all_registers -cells] {
  if {[string match $regfile_pattern [get_full_name $cell]]} {
    lappend regfile_flops $cell
  }
}
figure group $regfile_group
figure group_registers [llength $regfile_flops]
if {[llength $regfile_flops] == 0} {
  error "regfile: no register matches the pattern \"$regfile_pattern\""
}
group_path -name $regfile_group -from $regfile_flops

# Whole tile, for comparison with sign-off's own slacks
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  figure tile_${check}_slack_ps [ps $worst]
}

# Each check of the group: one path per endpoint, the worst in full
# Every figure is taken from the paths before the reports run, because a
# report frees the paths that find_timing_paths returned.
set endpoint_limit 1000000
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -path_group $regfile_group \
    -group_path_count $endpoint_limit -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "regfile: no $check path in group $regfile_group"
  }
  set worst [lindex $paths 0]
  figure ${check}_slack_ps [ps [$worst slack]]
  figure ${check}_start [get_full_name [get_property $worst startpoint]]
  figure ${check}_end [get_full_name [get_property $worst endpoint]]

  # The scan chain links each flop to the next through SI, and these links
  # stay timed with scan_en held, so the worst path to a data pin is kept too.
  set endpoints {}
  set kinds {}
  set read ""
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $endpoints $pin]} {
      continue
    }
    dict set endpoints $pin 1
    set kind [expr {[string first / $pin] < 0 ? "port" : [lindex [split $pin /] end]}]
    dict incr kinds $kind
    if {$read eq "" && $kind ne "SI"} {
      set read $pin
      figure ${check}_read_slack_ps [ps [$path slack]]
      figure ${check}_read_start [get_full_name [get_property $path startpoint]]
      figure ${check}_read_end $pin
    }
  }
  figure ${check}_endpoints [dict size $endpoints]
  figure ${check}_endpoint_pins [lsort -stride 2 $kinds]
  if {$read eq ""} {
    error "regfile: every $check path of group $regfile_group ends at a scan input"
  }

  report_checks -path_delay $delay -path_group $regfile_group -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/$check.rpt
  report_checks -path_delay $delay -path_group $regfile_group -group_path_count 10 -format end \
    -digits 1 > $out_dir/${check}_endpoints.rpt
  report_checks -path_delay $delay -path_group $regfile_group -to [get_pins $read] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/${check}_read.rpt
}

figure complete 1
close $figures
