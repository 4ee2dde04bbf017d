# mld_top, scan shift (ps, fF)

# Core clock at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock at the shift rate
set bus_period 10000
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# Their views are typical-only, so they get twice the derate of the cells.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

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
set_load 8 [get_ports ahb_*]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Functional ports
# In shift every port gets a quarter of the period of its clock each way.
set core_inputs [get_ports {r_valid r_data* z_valid z_data*}]
set_input_delay {*}$core -max [expr {$period / 4.0}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {r_ready z_ready out_*}]
set_output_delay {*}$core -max [expr {$period / 4.0}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$bus -max [expr {$bus_period / 4.0}] $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$bus -max [expr {$bus_period / 4.0}] $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Core reset
# rst_n keeps its functional delay, a quarter of the speed grade's period,
# because its bound below counts from that delay and is the same in every mode.
source constraints/grade.sdc
set_input_delay {*}$core -max [expr {$::clk_period / 4.0}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports, a quarter of the period of their chain's clock
# Chains 0 to 34 shift on clk and chain 35 on hclk. scan_en reaches both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat $core_scan_in scan_en]]
set_input_delay {*}$core -max [expr {$period / 4.0}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$period / 4.0}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set bus_scan_in [get_ports {scan_in[35]}]
set_input_delay {*}$bus -max [expr {$bus_period / 4.0}] $bus_scan_in
set_input_delay {*}$bus -min 0 $bus_scan_in
set_input_delay {*}$bus -max [expr {$bus_period / 4.0}] [get_ports scan_en] -add_delay
set_input_delay {*}$bus -min 0 [get_ports scan_en] -add_delay
set_output_delay {*}$bus -max [expr {$bus_period / 4.0}] [get_ports {scan_out[35]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[35]}]

# Crossings
# The bounds are those of the functional mode, well inside the shift period.
source constraints/mld_top_crossings.sdc
