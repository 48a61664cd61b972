# Top output ports, top with partition views against flat
source [file join [file dirname [info script]] flat_design.tcl]

set session $::env(BOUNDARY_SESSION)
set corner $::env(FLAT_CORNER)
set out_file $::env(BOUNDARY_DIR)/outputs_${session}_$corner.rpt
set delay [dict get {SS max FF min} $corner]

# Read the top with each partition as its view, or every level flat
if {$session eq "views"} {
  source $::env(LAYOUT_FLOW_DIR)/common.tcl
  foreach file [library_files $corner] {
    read_liberty $file
  }
  read_db $out_dir/11_final.odb
  read_spef $flat_dir/$flat_top.spef
} else {
  read_flat_design [list $corner]
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst path of each output interface
set groups {
  Descriptor {desc_ready}
  {Block ack} {ba_ready}
  {Transmit commands} {phy_tx_valid* phy_tx_cmd*}
  AHB-Lite {hreadyout hresp hrdata*}
}
set out [open $out_file w]
foreach {name patterns} $groups {
  set ports [get_ports $patterns]
  with_output_to_variable text [list report_checks -path_delay $delay -to $ports -format full_clock_expanded -digits 1]
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  regexp {([-0-9.]+)\s+slack} $text -> slack
  set crpr 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  # The capture clock path ends at the reference register's clock pin
  set lines [split $text \n]
  set reference ""
  set reference_time ""
  foreach line $lines {
    if {[regexp {([-0-9.]+) \^ (\S+)/CLK \(} $line -> time pin]} {
      set reference $pin
      set reference_time $time
    }
  }
  puts $out [format "%-18s %-4s %s slack %7.1f crpr %6.1f reference %s at %s start %s end %s" \
    $name $session $corner $slack $crpr $reference $reference_time $start $end]
  puts $out $text
}
close $out
