# Flat timing across the levels
source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set path_count 5

# Read one corner's flat design and the mode's constraints with the tree propagated
read_flat_design [list $corner]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

puts "\nFlat timing, mode $mode, corner $corner"
dict for {level source} $flat_sources {
  puts "  $level: $source"
}
set segments {}
set merges {}
dict for {inst level} [partition_instances] {
  if {$level eq "segment_engine"} {
    lappend segments $inst
  } else {
    lappend merges $inst
  }
}
set segments [lsort $segments]

# Worst setup and hold over the whole design
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "\nworst_setup_ps %.1f" $worst_setup]
puts [format "total_negative_setup_ps %.1f" [sta::total_negative_slack -max]]
puts [format "worst_hold_ps %.1f" $worst_hold]
puts [format "total_negative_hold_ps %.1f" [sta::total_negative_slack -min]]
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count $path_count -format end
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count $path_count -format end

# Worst path through each given list of pin sets, reported in full
proc worst_through {title routes delay} {
  set worst ""
  set worst_slack 1e9
  foreach route $routes {
    set throughs {}
    foreach pins $route {
      if {[llength $pins] == 0} {
        set throughs {}
        break
      }
      lappend throughs -through $pins
    }
    if {[llength $throughs] == 0} {
      continue
    }
    set paths [find_timing_paths -path_delay $delay {*}$throughs -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $throughs
    }
  }
  if {$worst eq ""} {
    error "No [expr {$delay eq "max" ? "setup" : "hold"}] path found for $title"
  }
  puts [format "\n%s, %s: worst slack %.1f ps" $title [expr {$delay eq "max" ? "setup" : "hold"}] $worst_slack]
  report_checks -path_delay $delay {*}$worst -fields {slew cap fanout} -digits 1
}

# Neighbour links run from one segment straight into the next, so the
# inputs alone name them; the startpoint shows the sending segment
set neighbour_routes {}
foreach to $segments {
  lappend neighbour_routes [list [get_pins -quiet "$to/nbr_lower_in* $to/nbr_upper_in*"]]
}

# Retry lists leave the merge partition into a top register, which feeds the
# segments, so both halves are named
set retry_out_routes {}
foreach merge $merges {
  lappend retry_out_routes [list [get_pins -quiet $merge/retry_*]]
}
set retry_in_routes {}
foreach segment $segments {
  lappend retry_in_routes [list [get_pins -quiet $segment/retry_*]]
}

foreach delay {max min} {
  worst_through "Neighbour link, segment to segment" $neighbour_routes $delay
  worst_through "Retry path, merge partition to the top's register" $retry_out_routes $delay
  worst_through "Retry path, top register to a segment" $retry_in_routes $delay
}

# Judge the session: a negative slack fails, and so does a slack that is no number or no path
set failed 0
foreach {check slack} [list setup $worst_setup hold $worst_hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "FAIL flat $check, mode $mode, corner $corner: no worst slack ($slack)"
    set failed 1
  } elseif {$slack < 0} {
    puts [format "FAIL flat %s, mode %s, corner %s: worst slack %.1f ps" $check $mode $corner $slack]
    set failed 1
  } else {
    puts [format "PASS flat %s, mode %s, corner %s: worst slack %.1f ps" $check $mode $corner $slack]
  }
}
if {$failed} {
  exit 1
}
