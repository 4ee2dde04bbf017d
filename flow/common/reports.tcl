# Placed timing and area reports

# Worst slack of a path report, the first slack line in it
proc report_slack {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "reports: no slack in $file"
  }
  return $slack
}

proc report_placed_timing {corners groups} {
  global reports_dir
  set summary [open $reports_dir/timing_summary.txt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts $summary [format "setup %s wns_ps %.1f tns_ps %.1f" $corner $wns $tns]
    puts [format "timing: setup at %s, WNS %.1f ps, TNS %.1f ps" $corner $wns $tns]
    set hold_wns [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    puts $summary [format "hold %s wns_ps %.1f tns_ps %.1f" $corner $hold_wns $hold_tns]
    puts [format "timing: hold at %s, WNS %.1f ps, TNS %.1f ps" $corner $hold_wns $hold_tns]
    report_checks -path_delay max -corner $corner -group_path_count 5 \
      -fields {slew capacitance fanout} > $reports_dir/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 > $reports_dir/hold_$corner.rpt
    foreach group $groups {
      report_checks -path_delay max -corner $corner -path_group $group -group_path_count 5 \
        -fields {slew capacitance fanout} > $reports_dir/setup_${corner}_$group.rpt
      set slack [report_slack $reports_dir/setup_${corner}_$group.rpt]
      puts $summary [format "group %s %s wns_ps %s" $group $corner $slack]
      puts "timing: group $group at $corner, worst slack $slack ps"
    }
  }
  close $summary
  report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports_dir/electrical.rpt
}

proc report_utilization {} {
  global reports_dir
  report_design_area
  report_cell_usage -file $reports_dir/cell_usage.rpt
}

# Router markers left in its report, and antenna violations
proc report_routed {drc_file antenna_count} {
  global reports_dir
  set markers 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  set summary [open $reports_dir/route_summary.txt w]
  puts $summary "router_violations $markers"
  puts $summary "antenna_violations $antenna_count"
  close $summary
  puts "route: $markers router violations, $antenna_count antenna violations"
}

# Detailed routing starts only from a global route whose setup is nearly met
proc require_setup {corner limit_ps} {
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  if {$wns < $limit_ps} {
    error [format "route: setup WNS at %s is %.1f ps at global route, under the %.1f ps that detailed routing may start from" \
      $corner $wns $limit_ps]
  }
}
