# Flat timing of the top, with every tile's own netlist and parasitics, at one corner in one mode

set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/../flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set tile_count 8
set tile_module mld_tile
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set max_unannotated_percent $::env(FLAT_MAX_UNANNOTATED_PERCENT)
file mkdir $out_dir

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat: missing or empty input $path"
  }
  return $path
}

proc ps {seconds} {
  format %.1f [expr {1e12 * $seconds}]
}

set figures [open $out_dir/figures.txt w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "flat: $key $value"
}

# Inputs
set tile_netlist [need_file $::env(FLAT_TILE_NETLIST)]
set tile_spef [need_file $::env(FLAT_TILE_SPEF)]
set top_netlist [need_file $::env(FLAT_TOP_NETLIST)]
set top_spef [need_file $::env(FLAT_TOP_SPEF)]
set sdc [need_file $::env(FLAT_SDC)]
set libraries [concat $liberty($corner) [lmap master $sram_masters { string cat $platform_dir/lib/NLDM/$master.lib }]]
foreach library $libraries {
  need_file $library
}
figure corner $corner
figure mode $mode
figure tile_netlist $tile_netlist
figure tile_spef $tile_spef
figure top_netlist $top_netlist
figure top_spef $top_spef
figure sdc $sdc

# Libraries
puts "flat: [clock format [clock seconds] -format %T] section liberty"
foreach library $libraries {
  read_liberty $library
}

# Netlists and link
# Each message from here to the constraints counts against the link or the
# annotation, which the make rule checks in the log.
puts "flat: [clock format [clock seconds] -format %T] section link"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes mld_top

for {set index 0} {$index < $tile_count} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne $tile_module} {
    error "flat: u_tile$index is not an instance of $tile_module"
  }
  if {![get_property $tile is_hierarchical]} {
    error "flat: u_tile$index did not link to the tile's netlist"
  }
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
set tile_cells [llength [get_cells -filter "is_hierarchical == 0" u_tile0/*]]
figure leaf_cells $leaf_cells
figure tile_cells $tile_cells

# Parasitics
puts "flat: [clock format [clock seconds] -format %T] section parasitics"
read_spef $top_spef
for {set index 0} {$index < $tile_count} {incr index} {
  read_spef -path u_tile$index $tile_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: no driver count in the annotation report"
}
# Every net with parasitics has one D_NET record, and the tiles' file counts eight times
set annotated [expr {[exec grep -c {^\*D_NET} $top_spef] + $tile_count * [exec grep -c {^\*D_NET} $tile_spef]}]
set drivers [expr {$annotated + $unannotated}]
set unannotated_percent [format %.2f [expr {100.0 * $unannotated / max($drivers, 1)}]]
figure unannotated_drivers $unannotated
figure nets $drivers
figure unannotated_percent $unannotated_percent
if {$unannotated_percent > $max_unannotated_percent} {
  error "flat: $unannotated_percent% of the driven nets have no parasitics, over $max_unannotated_percent%"
}

# Constraints
# The port budgets count from the mean clock arrival, which the SDC measures
# only once the tree is marked as built.
puts "flat: [clock format [clock seconds] -format %T] section constraints"
set ::clock_tree_built 1

# Shift mode is read with scan_en free, in the layout's merged mode. Sign-off holds
# scan_en at 1 there, and OpenSTA passes no rising edge through an ICG cell
# whose SE is held at 1, which left 98.6% of the registers without a clock.
# Free, the clock passes every gate, and every SI path is timed at the shift
# period along with the functional paths, a superset of the shift mode.
if {$mode eq "shift"} {
  set ::mld_layout_mode merged
} else {
  unset -nocomplain ::mld_layout_mode
}
figure scan_en [expr {[info exists ::mld_layout_mode] ? "free" : "by_case_analysis"}]
read_sdc $sdc

# Constraints that a change of function adds on its own cells
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach extra $::env(FLAT_EXTRA_SDC) {
    read_sdc [need_file $extra]
    figure extra_sdc $extra
  }
}

# Free scan_en carries a delay on each clock, so its paths into the other
# clock's flops are cut as the layout flow cuts them. Otherwise the hclk delay
# fails hold at every clk flop's SE pin (-204 ps at SS), a path that shift
# mode, with scan_en held, does not have.
if {$mode eq "shift"} {
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
}
set_propagated_clock [all_clocks]
puts "flat: [clock format [clock seconds] -format %T] section timing"

# Whole design
figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/hold.rpt

# Sides of the tile boundary
# Paths are sorted into classes by the tiles of their two ends, because
# -from and -to lists of every tile's registers take longer than the timing.
set tile_regs {}
set top_regs {}
foreach register [all_registers -cells] {
  if {[regexp {^u_tile(\d+)/} [get_full_name $register] -> index]} {
    lappend tile_regs $register
  } else {
    lappend top_regs $register
  }
}
set tile_inputs {}
set tile_outputs {}
for {set index 0} {$index < $tile_count} {incr index} {
  lappend tile_inputs {*}[get_pins -filter "direction == input" u_tile$index/*]
  lappend tile_outputs {*}[get_pins -filter "direction == output" u_tile$index/*]
}
figure top_registers [llength $top_regs]
figure tile_registers [llength $tile_regs]

proc tile_of {pin} {
  if {[regexp {^u_tile(\d+)/} [get_full_name $pin] -> index]} {
    return $index
  }
  return ""
}

proc path_class {path} {
  set from [tile_of [get_property $path startpoint]]
  set to [tile_of [get_property $path endpoint]]
  if {$from eq "" && $to eq ""} {
    return top
  } elseif {$from eq ""} {
    return top_to_tile
  } elseif {$to eq ""} {
    return tile_to_top
  } elseif {$from ne $to} {
    return tile_to_tile
  }
  return inside_u_tile$from
}

# The worst path of each class among the paths found, sorted by slack
proc worst_by_class {side count args} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args] {
    set class [path_class $path]
    if {![dict exists $found $class]} {
      dict set found $class $path
    }
  }
  return $found
}

proc report_worst {side class path} {
  global out_dir
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  figure ${side}_${class}_ps [ps [$path slack]]
  figure ${side}_${class}_path "[get_full_name $start] to [get_full_name $end]"
  report_checks -path_delay $delay -from $start -to $end -fields {slew capacitance fanout} \
    > $out_dir/${side}_$class.rpt
}

# Tile k drives the west ports of tile k + 1, so the chain's pins separate
# tile to tile from top to tile and tile to top. Each worst path is checked
# to be of its class.
set chain_inputs {}
set chain_outputs {}
for {set index 1} {$index < $tile_count} {incr index} {
  lappend chain_inputs {*}[get_pins -filter "direction == input" u_tile$index/west_*]
  lappend chain_outputs {*}[get_pins -filter "direction == output" u_tile[expr {$index - 1}]/east_*]
}
set chain_names {}
foreach pin [concat $chain_inputs $chain_outputs] {
  dict set chain_names [get_full_name $pin] 1
}
set top_side_inputs [lmap pin $tile_inputs { if {[dict exists $chain_names [get_full_name $pin]]} continue; set pin }]
set top_side_outputs [lmap pin $tile_outputs { if {[dict exists $chain_names [get_full_name $pin]]} continue; set pin }]

puts "flat: [clock format [clock seconds] -format %T] section boundary"
foreach side {setup hold} {
  foreach {class pins} [list top_to_tile $top_side_inputs tile_to_tile $chain_inputs tile_to_top $top_side_outputs] {
    set found [worst_by_class $side 1 -through $pins]
    if {![dict exists $found $class]} {
      error "flat: the worst $side path through the pins for $class is of class [dict keys $found]"
    }
    report_worst $side $class [dict get $found $class]
  }
}

# Inside each tile, among the worst endpoints of the whole design
puts "flat: [clock format [clock seconds] -format %T] section inside"
set inside_count 1000
foreach side {setup hold} {
  set found [worst_by_class $side $inside_count]

  # With scan_en free, its paths to every SE pin fill the worst setup
  # endpoints, so a tile missing there is searched again from the registers.
  for {set index 0} {$index < $tile_count} {incr index} {
    if {![dict exists $found inside_u_tile$index]} {
      set found [worst_by_class $side $inside_count -from [all_registers -clock_pins]]
      break
    }
  }
  set worst {}
  for {set index 0} {$index < $tile_count} {incr index} {
    if {![dict exists $found inside_u_tile$index]} {
      error "flat: no $side path inside u_tile$index among the $inside_count worst endpoints"
    }
    set path [dict get $found inside_u_tile$index]
    figure ${side}_inside_u_tile${index}_ps [ps [$path slack]]
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  report_worst $side inside_tile $worst
}

# Clock arrival at the registers of each side, late and rising
puts "flat: [clock format [clock seconds] -format %T] section clocks"
# Late rising arrival at each register clock pin, by side
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so the registers behind such a gate would have no arrival and no timed path.
# They are counted apart.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "flat: no clock arrival at [get_full_name $pin]"
    }
    set index [tile_of $pin]
    set side [expr {$index eq "" ? "top" : "u_tile$index"}]
    if {abs($arrival) > 1e20} {
      dict incr ::unclocked $side
      continue
    }
    dict lappend found $side $arrival
  }
  return $found
}

proc spread {times} {
  set total [tcl::mathop::+ {*}$times]
  list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

set unclocked {}
set arrival_table [open $out_dir/clock_arrivals.csv w]
puts $arrival_table "clock,side,count,min_ps,mean_ps,max_ps"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set found [arrivals $name]
  if {![dict exists $found top]} {
    error "flat: no top register on $name"
  }
  set all {}
  foreach side [dict keys $found] {
    set times [dict get $found $side]
    lappend all {*}$times
    lassign [spread $times] low mean high
    set mean_of($side) $mean
    figure clock_${name}_${side}_ps [format "min %.1f mean %.1f max %.1f count %d" $low $mean $high [llength $times]]
    puts $arrival_table [format "%s,%s,%d,%.2f,%.2f,%.2f" $name $side [llength $times] $low $mean $high]
  }
  set worst_offset 0
  foreach side [dict keys $found] {
    set offset [expr {$mean_of($side) - $mean_of(top)}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
  }
  lassign [spread $all] low mean high
  figure clock_${name}_tile_minus_top_mean_ps [format %.1f $worst_offset]
  figure clock_${name}_spread_ps [format %.1f [expr {$high - $low}]]
}
set unclocked_total 0
dict for {side count} $unclocked {
  figure unclocked_registers_$side $count
  incr unclocked_total $count
}
figure unclocked_registers $unclocked_total
close $arrival_table

# Scan inputs
# With scan_en free, each SI pin must have a setup and a hold slack.
if {$mode eq "shift"} {
  puts "flat: [clock format [clock seconds] -format %T] section scan inputs"
  set scan_inputs 0
  set untimed_scan_inputs 0
  set setup_worst 1e30
  set hold_worst 1e30
  foreach pin [all_registers -data_pins] {
    if {![string match */SI [get_full_name $pin]]} {
      continue
    }
    incr scan_inputs
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e20 || abs($hold) > 1e20} {
      incr untimed_scan_inputs
      continue
    }
    set setup_worst [expr {min($setup_worst, $setup)}]
    set hold_worst [expr {min($hold_worst, $hold)}]
  }
  figure scan_inputs $scan_inputs
  figure untimed_scan_inputs $untimed_scan_inputs
  figure setup_scan_inputs_ps [format %.1f $setup_worst]
  figure hold_scan_inputs_ps [format %.1f $hold_worst]
}
report_clock_skew -setup > $out_dir/skew_setup.rpt
report_clock_skew -hold > $out_dir/skew_hold.rpt

figure complete 1
close $figures
