# Subchannel scheduler top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Hold scan enable high so that every flop shifts its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold both resets inactive because the synchronizer flops are outside the chains
set_case_analysis 1 [get_ports {rst_n hresetn}]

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

# AHB-Lite and the hclk chain on hclk, every other port on clk, at 40% of the shift period
# The last chain shifts the hclk flops and every lower chain shifts clk flops.
set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set hclk_inputs [get_ports [list hsel haddr* htrans* hwrite hsize* hwdata* hready "scan_in\[$hclk_chain\]"]]
set hclk_outputs [get_ports [list hreadyout hresp hrdata* "scan_out\[$hclk_chain\]"]]
set clk_inputs [get_ports {desc_valid desc_data* ba_valid ba_data* ba_last phy_cca* phy_nav_* scan_en}]
set clk_outputs [get_ports {desc_ready ba_ready phy_tx_*}]
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs
set_input_delay {*}$hclk_arrival -max 4000 $hclk_inputs
set_input_delay {*}$hclk_arrival -min 0 $hclk_inputs
set_output_delay {*}$hclk_arrival -max 4000 $hclk_outputs
set_output_delay {*}$hclk_arrival -min 0 $hclk_outputs

# Crossings between clk and hclk
# Bound the crossings to one clk period, because the request, acknowledge and reset synchronizers and the qualified AHB data are sampled by the other clock.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Leave out the hold check on the crossings, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
