# mld_top, functional mode (ps, fF)

# Core clock, at the speed grade's period
source constraints/grade.sdc
set period $::clk_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
set bus_period 2500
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
# scan_en is held low in this mode. The layout flow reads this file in its
# merged mode (mld_layout_mode set by its stage scripts) and leaves scan_en
# free there, so that shift paths also get hold repair.
if {![info exists ::mld_layout_mode]} {
  # functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en has a delay on each clock because it reaches both domains. Each
  # delay is meant for the flops of its own clock, and the crossed pairs are
  # cut because the two unrelated periods would leave them a few picoseconds.
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  # scan_en settles while the clocks run at the shift rate, never at the core
  # period, and it crosses the whole tile row to each tile's own tree. Two core
  # cycles keep its tree short without timing it at a rate it never meets.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports ahb_*]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# West streams, from channel estimation
set west_inputs [get_ports {r_valid r_data* z_valid z_data*}]
set_input_delay {*}$core -max 360 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
# In layout these inputs keep 4 ps more hold than their budgets ask. Flat
# timing counts the budgets from the mean over every register, the tiles'
# included, and the tiles, balanced against the top's registers at SS, come up
# to 16 ps before them at FF, because a larger share of the tiles' clock
# latency is gate delay.
if {[info exists ::mld_layout_mode]} {
  set_input_delay {*}$core -min -4 $west_inputs
}
set west_outputs [get_ports {r_ready z_ready}]
set_output_delay {*}$core -max 360 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East stream, to the LLR generator
set east_outputs [get_ports out_*]
set_output_delay {*}$core -max 410 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AHB-Lite, with its bus reset
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$bus -max 1250 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Core reset, a quarter of the period like the scan ports
set_input_delay {*}$core -max [expr {$period / 4.0}] [get_ports rst_n]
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
source constraints/mld_top_crossings.sdc
