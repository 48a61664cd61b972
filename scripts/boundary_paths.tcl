# Boundary paths of the partitions in one session
source [file join [file dirname [info script]] flat_design.tcl]

set session $::env(BOUNDARY_SESSION)
set corner $::env(FLAT_CORNER)
set boundary_dir $::env(BOUNDARY_DIR)
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

# Read the top with each partition as its view, or every level flat
if {$session eq "views"} {
  source $::env(LAYOUT_FLOW_DIR)/common.tcl
  foreach file [library_files $corner] {
    if {![file exists $file]} {
      error "Missing library $file"
    }
    read_liberty $file
  }
  set file [open $flat_dir/$flat_top.source]
  set step [lindex [split [read $file] :] 0]
  close $file
  read_db $out_dir/$step.odb
  read_spef $flat_dir/$flat_top.spef
  puts "Top from $step with the partition views of $corner"
} elseif {$session eq "flat"} {
  read_flat_design [list $corner]
} else {
  error "Unknown session $session, views or flat"
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Find the partitions
set instances [partition_instances]
if {[dict size $instances] == 0} {
  error "No partition instance found"
}

proc in_partition {name} {
  global instances
  foreach inst [dict keys $instances] {
    if {[string first "$inst/" $name] == 0} {
      return 1
    }
  }
  return 0
}

proc on_partition_port {name} {
  global instances
  foreach inst [dict keys $instances] {
    if {[string first "$inst/" $name] == 0 && [string first / $name [string length "$inst/"]] < 0} {
      return 1
    }
  }
  return 0
}

proc top_pins {pins} {
  set found {}
  foreach pin $pins {
    if {![in_partition [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Collect the top's own registers and ports. The clock gates' enables count as endpoints,
# since a partition output can gate a top clock.
set top_ends [top_pins [all_registers -data_pins]]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend top_ends [get_pins [get_full_name $gate]/ENA]
}
set top_starts [top_pins [all_registers -clock_pins]]
set top_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|hresetn|scan_.*)$} [get_full_name $port]]} {
    lappend top_inputs $port
  }
}
set top_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend top_outputs $port
  }
}

# List the data pins of every instance of the given levels, by direction and name
proc boundary_pins {levels direction patterns} {
  global instances
  set pins {}
  dict for {inst level} $instances {
    if {$level ni $levels} {
      continue
    }
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $inst/$pattern] {
        if {[get_property $pin direction] eq $direction && ![regexp {/(clk|scan_.*)$} [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "No $direction pin of $levels matches $patterns"
  }
  return $pins
}

set partitions [lsort -unique [dict values $instances]]
set outputs [boundary_pins $partitions output *]
set inputs [boundary_pins $partitions input *]

# Select the sections by kind, name and path arguments. The top's own ports are timed too,
# since their budgets count from a reference register that differs between the two readings.
# A neighbour input is driven only by the next segment's output, and is named alone: flat,
# where no top buffer stands between the two, a second -through on that output falls on the
# same net and finds nothing.
set sections [list \
  top "Top inputs to the top" [list -from $top_inputs -to $top_ends] \
  top "The top to top outputs" [list -from $top_starts -to $top_outputs] \
  boundary "Partition outputs to the top" [list -through $outputs -to $top_ends] \
  boundary "The top to partition inputs" [list -from $top_starts -through $inputs] \
  boundary "Neighbour links" [list -through [boundary_pins segment_engine input {nbr_lower_in* nbr_upper_in*}]] \
  boundary "Retry lists, merge to the top" [list -through [boundary_pins ack_merge output retry_*] -to $top_ends] \
  boundary "Retry lists, the top to segments" [list -from $top_starts -through [boundary_pins segment_engine input retry_*]] \
  boundary "Releases, segments to the top" [list -through [boundary_pins segment_engine output {release_valid release_station* release_sn*}] -to $top_ends] \
  boundary "Releases, the top to merge" [list -from $top_starts -through [boundary_pins ack_merge input {release_valid release_station* release_sn*}]] \
]

# Find the worst path of one selection, or an empty string
proc worst_path {selection} {
  global delay
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Name a path by its top startpoint, the partition pin that it crosses and its top endpoint.
# A partition input names the path on its own, so it wins over the output that drives it.
proc path_key {path} {
  set from {}
  set port {}
  set to {}
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![in_partition $start]} {
    set from $start
  }
  if {![in_partition $end]} {
    set to $end
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[on_partition_port $name] && ![string match */clk $name]} {
      if {$port eq "" || [get_property $pin direction] eq "input"} {
        set port $name
      }
    }
  }
  return [list $from $port $to]
}

proc key_selection {key} {
  lassign $key from port to
  set selection {}
  foreach {option name} [list -from $from -through $port -to $to] {
    if {$name ne ""} {
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} {
        set pins [get_ports $name]
      }
      lappend selection $option $pins
    }
  }
  return $selection
}

proc report_path {report title selection} {
  global delay
  with_output_to_variable text [list report_checks -path_delay $delay {*}$selection \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1]
  puts $report "\n$title\n$text"
}

# Read the views' worst paths, which the flat session times again
set views_keys {}
if {$session eq "flat"} {
  set file [open $boundary_dir/views_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "section"} {
      dict set views_keys [lindex $line 2] [lindex $line 5]
    }
  }
  close $file
}

# Time each section
set result [open $boundary_dir/${session}_$corner.txt w]
set report [open $boundary_dir/${session}_$corner.rpt w]
if {$session eq "flat"} {
  dict for {level source} $flat_sources {
    puts $result [list level $level $source]
  }
}
foreach {kind name selection} $sections {
  set path [worst_path $selection]
  if {$path eq ""} {
    error "No $check path in section $name"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  puts [format "%-34s %s %8.1f ps  %s -> %s" $name $check $slack [get_full_name $start] [get_full_name $end]]
  puts $result [list section $kind $name $check [format %.2f $slack] [path_key $path] \
    [get_full_name $start] [get_full_name $end]]
  set exact [list -from $start -to $end]
  foreach {option pins} $selection {
    if {$option eq "-through"} {
      lappend exact -through $pins
    }
  }
  report_path $report "$name, $check, worst path" $exact

  # Time the views' worst path flat too. A view cannot see the segment number that the top
  # ties, so its worst path may be held by a constant flat.
  if {$session eq "flat"} {
    if {![dict exists $views_keys $name]} {
      error "Section $name is missing from $boundary_dir/views_$corner.txt"
    }
    set selection [key_selection [dict get $views_keys $name]]
    set same [worst_path $selection]
    if {$same eq ""} {
      puts $result [list same $name $check none]
      puts $report "\n$name, $check, the views' worst path: no constrained path flat"
    } else {
      puts $result [list same $name $check [format %.2f [get_property $same slack]]]
      report_path $report "$name, $check, the views' worst path" $selection
    }
  }
}

# Time the worst path through every data pin of every partition
set count 0
foreach pin [concat $inputs $outputs] {
  set path [worst_path [list -through $pin]]
  if {$path ne ""} {
    puts $result [list port [get_full_name $pin] [get_property $pin direction] $check \
      [format %.2f [get_property $path slack]]]
    incr count
  }
}
puts "$count of [llength [concat $inputs $outputs]] partition pins have a $check path"
close $result
close $report
