# Subchannel scheduler top, functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their Liberty is a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Derate the merge partition's SRAMs alike where flat timing reads them. The top's own
# layout and views load no fakeram_256x128, so the lookup is quiet.
set merge_srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $merge_srams] > 0} {
  set_timing_derate -cell_delay -early 0.90 $merge_srams
  set_timing_derate -cell_delay -late 1.10 $merge_srams
}

# Mode
# The layout may leave scan enable free, so that its hold repair also covers the shift paths.
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
  # Hold scan enable low so that every flop captures its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# Leave the drivers out where timing views are written, since the views would count them into every arc
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# Descriptor input from the queue manager
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$clk_arrival -max 550 $desc_inputs
set_input_delay {*}$clk_arrival -min 0 $desc_inputs
set_output_delay {*}$clk_arrival -max 550 [get_ports desc_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports desc_ready]

# Block acks from the receive MAC
set ba_inputs [get_ports {ba_valid ba_data* ba_last}]
set_input_delay {*}$clk_arrival -max 500 $ba_inputs
set_input_delay {*}$clk_arrival -min 0 $ba_inputs
set_output_delay {*}$clk_arrival -max 500 [get_ports ba_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports ba_ready]

# PHY carrier sense and NAV
set phy_inputs [get_ports {phy_cca* phy_nav_*}]
set_input_delay {*}$clk_arrival -max 600 $phy_inputs
set_input_delay {*}$clk_arrival -min 0 $phy_inputs

# Transmit commands to the PHY controller
set_output_delay {*}$clk_arrival -max 625 [get_ports phy_tx_*]
set_output_delay {*}$clk_arrival -min 0 [get_ports phy_tx_*]

# AHB-Lite on hclk
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$hclk_arrival -max 1100 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$hclk_arrival -max 1100 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0 $ahb_outputs

# Scan ports at 40% of their clock's period
# The last chain shifts the hclk flops and every lower chain shifts clk flops.
set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$clk_arrival -max 444.4 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 444.4 [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$hclk_arrival -max 1000 [get_ports "scan_in\[$hclk_chain\]"]
set_input_delay {*}$hclk_arrival -min 0 [get_ports "scan_in\[$hclk_chain\]"]
set_output_delay {*}$hclk_arrival -max 1000 [get_ports "scan_out\[$hclk_chain\]"]
set_output_delay {*}$hclk_arrival -min 0 [get_ports "scan_out\[$hclk_chain\]"]

# Resets
# Bound each asynchronous reset to one clk period, because it reaches only the clear and set pins of its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Leave out the hold check on the resets, since their release is retimed by the synchronizers.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# Bound the crossings to one clk period, because the request, acknowledge and reset synchronizers and the qualified AHB data are sampled by the other clock.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Leave out the hold check on the crossings, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Scan chains in the functional mode
# Scan enable is held low here, so no flop selects its scan input, and the chains' outputs
# reach only the top's scan_out pins, which the tester reads in shift mode alone. A scan
# path may therefore take two cycles in this mode, with hold still checked at the launch edge.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]
set_multicycle_path -setup 2 -to [get_ports scan_out*]
set_multicycle_path -hold 1 -to [get_ports scan_out*]
