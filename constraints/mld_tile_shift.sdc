# mld_tile, scan shift (ps, fF)

# Core clock at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# scan_en is held high in this mode. The layout flow's merged mode
# (mld_layout_mode set by its stage scripts) leaves it free.
if {![info exists ::mld_layout_mode]} {
  # shift mode: every chain shifts
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
# In shift every port gets a quarter of the period each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set quarter [expr {$period / 4.0}]

# Functional and reset inputs
# Their hold budget is that of the functional mode, since the clock trees and
# the drivers are the same at the shift rate.
set inputs [get_ports {west_* cfg_* rst_n}]
set_input_delay {*}$outside -max $quarter $inputs
set_input_delay {*}$outside -min 20 $inputs

# Functional outputs
set outputs [get_ports {east_* path_*}]
set_output_delay {*}$outside -max $quarter $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $quarter $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $quarter [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
