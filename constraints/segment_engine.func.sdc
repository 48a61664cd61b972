# Segment engine, functional mode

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# Reset, segment number, configuration and time base from the top
set top_inputs [get_ports {rst_n segment_index* cfg_* tick_us}]
set_input_delay {*}$clk_arrival -max $func_input_max $top_inputs
set_input_delay {*}$clk_arrival -min $input_min $top_inputs

# Carrier sense and NAV
set sense_inputs [get_ports {cca_busy* nav_*}]
set_input_delay {*}$clk_arrival -max $func_input_max $sense_inputs
set_input_delay {*}$clk_arrival -min $input_min $sense_inputs

# Neighbour exchange
set neighbour_inputs [get_ports {nbr_lower_in* nbr_upper_in*}]
set_input_delay {*}$clk_arrival -max $func_input_max $neighbour_inputs
set_input_delay {*}$clk_arrival -min $input_min $neighbour_inputs
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports nbr_out*]
set_output_delay {*}$clk_arrival -min $output_min [get_ports nbr_out*]

# Descriptor writes, markers and station holds from the router
set router_inputs [get_ports {dwr_* hold_*}]
set_input_delay {*}$clk_arrival -max $func_input_max $router_inputs
set_input_delay {*}$clk_arrival -min $input_min $router_inputs
set router_outputs [get_ports {ring_full* marker_drained*}]
set_output_delay {*}$clk_arrival -max $func_output_max $router_outputs
set_output_delay {*}$clk_arrival -min $output_min $router_outputs

# TXOP requests, grants, totals and the common end
set txop_inputs [get_ports {grant_* end_*}]
set_input_delay {*}$clk_arrival -max $func_input_max $txop_inputs
set_input_delay {*}$clk_arrival -min $input_min $txop_inputs
set txop_outputs [get_ports {txop_* total_*}]
set_output_delay {*}$clk_arrival -max $func_output_max $txop_outputs
set_output_delay {*}$clk_arrival -min $output_min $txop_outputs

# Transmit commands
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports tx_*]
set_output_delay {*}$clk_arrival -min $output_min [get_ports tx_*]

# Retry lists in, releases and completions out
set retry_inputs [get_ports {retry_* release_ready}]
set_input_delay {*}$clk_arrival -max $func_input_max $retry_inputs
set_input_delay {*}$clk_arrival -min $input_min $retry_inputs
set release_outputs [get_ports {release_valid release_station* release_sn* done_*}]
set_output_delay {*}$clk_arrival -max $func_output_max $release_outputs
set_output_delay {*}$clk_arrival -min $output_min $release_outputs

# Packing activity
set_output_delay {*}$clk_arrival -max $func_output_max [get_ports {building* packed_count*}]
set_output_delay {*}$clk_arrival -min $output_min [get_ports {building* packed_count*}]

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
