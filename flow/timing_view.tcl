# Timing view of a routed level, one corner
source $::env(LAYOUT_FLOW_DIR)/common.tcl

set corner $::env(LAYOUT_VIEW)
set view_dir $::env(LAYOUT_VIEW_DIR)
set view $view_dir/${level}_$corner.lib
file mkdir $view_dir

# Read only this corner's libraries, and at the top the partitions' views of that corner. A
# session with several corners loaded gives the fast view the slow clock-to-output.
read_libraries $corner
read_db $out_dir/11_final.odb

# Read the functional constraints without their driving cells, which the view would count into
# every arc, with the clocks propagated through the built tree, on the extracted wires
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $out_dir/11_final.spef
read_sdc $::env(LAYOUT_SDC)
report_clock_latency
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Read the view back and check that every port but the supplies is on it
read_liberty $view
set block [ord::get_db_block]
set missing {}
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  if {[llength [get_lib_pins -quiet ${level}_$corner/$level/$name]] == 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 120 "[llength $missing] ports are missing from $view, first [lindex $missing 0]"
}
puts "Wrote $view with every one of its $count signal ports"
