# Acknowledgment merge partition, functional mode

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their Liberty is a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Mode
# The layout may leave scan enable free, so that its hold repair also covers the shift paths.
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
  # Hold scan enable low so that every flop captures its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# Leave the drivers out where the block's timing views are written, since the views would count them into every arc
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source [file join [file dirname [info script]] partition_budgets.sdc]
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Reset from the top
set_input_delay {*}$clk_arrival -max $func_input_max [get_ports rst_n]
set_input_delay {*}$clk_arrival -min $input_min [get_ports rst_n]

# Block-ack beats from the receive MAC
set beat_inputs [get_ports {ba_valid ba_data* ba_last}]
set_input_delay {*}$clk_arrival -max $func_input_max $beat_inputs
set_input_delay {*}$clk_arrival -min $input_min $beat_inputs
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports ba_ready]
set_output_delay {*}$clk_arrival -min $output_min [get_ports ba_ready]

# Releases from the segments
set release_inputs [get_ports {release_valid release_station* release_sn*}]
set_input_delay {*}$clk_arrival -max $func_input_max $release_inputs
set_input_delay {*}$clk_arrival -min $input_min $release_inputs
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports release_ready]
set_output_delay {*}$clk_arrival -min $output_min [get_ports release_ready]

# Retry lists to the segments
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports retry_*]
set_output_delay {*}$clk_arrival -min $output_min [get_ports retry_*]

# Window table access from the register file
set mgmt_inputs [get_ports {mgmt_valid mgmt_write mgmt_station* mgmt_wdata*}]
set_input_delay {*}$clk_arrival -max $func_input_max $mgmt_inputs
set_input_delay {*}$clk_arrival -min $input_min $mgmt_inputs
set mgmt_outputs [get_ports {mgmt_ready mgmt_rvalid mgmt_rdata*}]
set_output_delay {*}$clk_arrival -max $func_output_max $mgmt_outputs
set_output_delay {*}$clk_arrival -min $output_min $mgmt_outputs

# Dropped block acks
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports drop_*]
set_output_delay {*}$clk_arrival -min $output_min [get_ports drop_*]

# Scan
set scan_delay [expr {$port_share * $func_period}]
set_input_delay {*}$clk_arrival -max $scan_delay [get_ports scan_en]
set_input_delay {*}$clk_arrival -max $scan_func_delay [get_ports scan_in*]
set_input_delay {*}$clk_arrival -min $input_min [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_arrival -max $scan_func_delay [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min $output_min [get_ports scan_out*]

# Scan chains in the functional mode
# Scan enable is held low here, so no flop selects its scan input, and the chains' outputs
# reach only the top's scan_out pins, which the tester reads in shift mode alone. A scan
# path may therefore take two cycles in this mode, with hold still checked at the launch edge.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]
set_multicycle_path -setup 2 -to [get_ports scan_out*]
set_multicycle_path -hold 1 -to [get_ports scan_out*]
