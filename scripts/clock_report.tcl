# Clock arrival at every sink of one routed level, at one corner

set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/../flow/common/platform.tcl

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set tile_module mld_tile
file mkdir $out_dir

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock: missing or empty input $path"
  }
  return $path
}

set figures [open $out_dir/figures.txt w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "clock: $key $value"
}

# Inputs
set netlist [need_file $::env(CLOCK_NETLIST)]
set spef [need_file $::env(CLOCK_SPEF)]
set sdc [need_file $::env(CLOCK_SDC)]
set libraries $liberty($corner)
if {$level eq "top"} {
  lappend libraries [need_file $::env(CLOCK_TILE_LIBERTY)]
  foreach master $sram_masters {
    lappend libraries $platform_dir/lib/NLDM/$master.lib
  }
}
foreach library $libraries {
  need_file $library
}
figure level $level
figure corner $corner
figure netlist $netlist
figure spef $spef
figure sdc $sdc

# Design
# The kit's cell views come first, so times are in ps.
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design -no_black_boxes mld_$level

# Parasitics
# SRAM and tile outputs that drive nothing have no net in the SPEF, so only
# unannotated drivers with a load count against it.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock: no driver count in the annotation report"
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
  error "clock: $loaded drivers with a load have no parasitics"
}

# Constraints of the functional mode, as sign-off reads them
set ::clock_tree_built 1
unset -nocomplain ::mld_layout_mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sinks by group
# The timer counts the SRAMs and the tiles' timing models among the
# registers, so they are found by master and kept apart from the flops.
set macro_pins {}
set macro_names {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $sram_masters} {
    lappend macro_pins srams [get_pins [get_full_name $cell]/clk]
  } elseif {$master eq $tile_module} {
    lappend macro_pins [get_full_name $cell] [get_pins [get_full_name $cell]/clk]
  } else {
    continue
  }
  dict set macro_names [get_full_name $cell]/clk 1
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "direction == input && is_clock == 1"]
set register_group [expr {$level eq "top" ? "top_flops" : "flops"}]

# Late rising arrival at each sink, with the SDC's derates
set sinks [open $out_dir/sinks.csv w]
puts $sinks "clock,group,pin,arrival_ps"
proc sink {clock group pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    set arrival none
  } else {
    set arrival [format %.2f $arrival]
  }
  puts $::sinks "$clock,$group,[get_full_name $pin],$arrival"
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

set clocked {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[dict exists $macro_names [get_full_name $pin]]} {
      continue
    }
    sink $name $register_group $pin
    dict set clocked [get_full_name $pin] 1
    incr count
  }
  figure flops_$name $count
  foreach {group pin} $macro_pins {
    if {$name in [clock_names $pin]} {
      sink $name $group $pin
    }
  }
  foreach pin $gate_pins {
    if {$name in [clock_names $pin]} {
      sink $name clock_gates $pin
    }
  }
}

# Registers that no clock reaches are sinks without an arrival, unless they
# are unused spares: a spare_* flop whose clock pin a tie cell drives, as the
# tile's spare flops stand until a change takes one
proc tied_spare {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match spare_* [get_full_name $cell]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return 0
  }
  foreach driver $drivers {
    if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
  }
  return 1
}
set unclocked 0
set tied_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]] && ![dict exists $macro_names [get_full_name $pin]]} {
    if {[tied_spare $pin]} {
      incr tied_spares
      continue
    }
    puts $sinks "none,$register_group,[get_full_name $pin],none"
    incr unclocked
  }
}
figure registers_without_clock $unclocked
figure spare_flops_clock_tied $tied_spares
close $sinks

figure complete 1
close $figures
