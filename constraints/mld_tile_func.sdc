# mld_tile, functional mode (ps, fF)

# Core clock, at the speed grade's period
source constraints/grade.sdc
set period $::clk_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# scan_en is held low in this mode. The layout flow reads this file in its
# merged mode (mld_layout_mode set by its stage scripts) and leaves scan_en
# free there, so that shift paths also get hold repair.
if {![info exists ::mld_layout_mode]} {
  # functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
# The neighbouring tile or the top logic across the channel takes 350 ps of
# the cycle before a tile input and 500 ps after a tile output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West, configuration and reset inputs
# Their earliest change comes 20 ps after the mean clock arrival: the fastest
# clock-to-output of a neighbouring tile at FF, less the spread of the tiles'
# clock pins and the variation on the top's tree between them.
set inputs [get_ports {west_* cfg_* rst_n}]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min 20 $inputs

# East and path outputs
set outputs [get_ports {east_* path_*}]
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
set quarter [expr {$period / 4.0}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $quarter $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $quarter [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
