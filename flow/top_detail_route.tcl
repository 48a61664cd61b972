# Top repair at both corners and detailed routing
source $::env(LAYOUT_FLOW_DIR)/common.tcl
open_clocked_step 9_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out_dir/reports
file mkdir $reports

# Route again and repair on the routes at SS and FF in both modes, then recover power on the
# paths with slack ahead of the fill, whose implants follow the cells. The H-tree and the
# balanced taps are held, so only data paths change.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
global_route -start_incremental
repair_modes -global_routing
source $flow_dir/vt_assign.tcl
source $flow_dir/power_recovery.tcl
power_recovery -global_routing 1
detailed_placement
file delete -force $reports/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow [route_overflow $reports/congestion.rpt]
check_placement -verbose
check_supplies
if {$overflow > 0} {
  utl::error FLW 36 "Global routing ends with an overflow of $overflow (see $reports/congestion.rpt)"
}

# Fill the rows with each threshold voltage's own fillers, since the implant layers must match
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_supplies

# Route in detail, then route again, from no wire, the nets that the router leaves with a
# violation, for a few rounds
proc route_and_reroute {name} {
  global out_dir reports route_iterations reroute_rounds
  set violations [route_in_detail $out_dir/${name}_router.log $reports/route_drc.rpt $route_iterations]
  if {$violations eq ""} {
    utl::error FLW 37 "The router reported no count of violations ($name)"
  }
  puts "Violations after detailed routing ($name): $violations"
  for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
    set file [open $reports/route_drc.rpt]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    if {[llength $nets] == 0} {
      utl::error FLW 38 "No net named in $reports/route_drc.rpt with $violations violations"
    }
    global_route -start_incremental
    foreach name_in_report $nets {
      set net [[ord::get_db_block] findNet [string range $name_in_report 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 39 "Net [string range $name_in_report 4 end] of the router's report is not in the design"
      }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_reroute.rpt
    set violations [route_in_detail $out_dir/${name}_reroute_$round.log $reports/route_drc.rpt $route_iterations]
    puts "Violations after rerouting [llength $nets] nets ($name, round $round): $violations"
  }
  return $violations
}

set violations [route_and_reroute detail_route]

# Repair hold on the extracted wires in both modes, then place the fill again and route the
# changed nets. The global routes read some hold paths of the top 4 to 8 ps better than the
# extracted wires (top-14 to top-16).
save_step 10_detail_route_first
annotate_routed 10_detail_route_first
remove_fillers
global_route -start_incremental
set ::hold_margin $routed_hold_margin
repair_hold
read_constraints $::env(LAYOUT_SHIFT_SDC)
repair_hold
read_constraints
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_hold.rpt
filler_placement $fillers
check_supplies
set violations [route_and_reroute detail_route_hold]
check_placement -verbose
check_supplies
save_step 10_detail_route

# Report timing on extracted wires at both corners, after the database is saved
annotate_routed 10_detail_route
report_step_timing $reports detail_route
set summary [open $reports/detail_route.txt w]
puts $summary "violations $violations"
write_slack_figures $summary
close $summary
