# Boundary table, partition views against flat timing
lassign $argv boundary_dir table_file
set corners {SS FF}

# Allow the views 1.5 ps above flat timing, since they lump the inner wire of each partition
# output into its pin capacitance, which read up to 1.3 ps of setup apart (views-1)
set tolerance 1.5

# Read one session's results: its sections, the flat slack of the views' paths and the
# worst slack through each partition pin
proc read_results {file} {
  if {![file exists $file]} {
    error "Missing results $file"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set sections {}
  set ports {}
  set levels {}
  foreach line $lines {
    if {[catch {llength $line} count] || $count == 0} {
      error "Unreadable line in $file: $line"
    }
    set kind [lindex $line 0]
    set value [lindex $line end]
    if {$kind eq "section" && $count == 8 && [string is double -strict [lindex $line 4]]} {
      lassign $line kind group name check slack key start end
      dict set sections $name [dict create group $group check $check slack $slack path "$start -> $end"]
    } elseif {$kind eq "same" && $count == 4 && ([string is double -strict $value] || $value eq "none")} {
      dict set sections [lindex $line 1] same $value
    } elseif {$kind eq "port" && $count == 5 && [string is double -strict $value]} {
      dict set ports [lindex $line 1] [list [lindex $line 2] $value]
    } elseif {$kind eq "level" && $count == 3} {
      dict set levels [lindex $line 1] $value
    } else {
      error "Unreadable line in $file: $line"
    }
  }
  if {[dict size $sections] == 0 || [dict size $ports] == 0} {
    error "No sections or no pins in $file"
  }
  return [list $sections $ports $levels]
}

# Pair the two sessions of each corner, section by section and pin by pin
set rows {}
set pin_rows {}
foreach corner $corners {
  lassign [read_results $boundary_dir/views_$corner.txt] views views_ports
  lassign [read_results $boundary_dir/flat_$corner.txt] flat flat_ports levels
  if {[dict size $levels] == 0} {
    error "No level sources in $boundary_dir/flat_$corner.txt"
  }
  if {[lsort [dict keys $views]] ne [lsort [dict keys $flat]]} {
    error "The sections at $corner differ: [dict keys $views] against [dict keys $flat]"
  }
  dict for {name found} $views {
    if {![dict exists $flat $name same]} {
      error "Section $name at $corner has no flat timing of the views' path"
    }
    set check [dict get $found check]
    if {[dict get $flat $name check] ne $check} {
      error "Section $name at $corner has $check in the views and [dict get $flat $name check] flat"
    }
    set difference [expr {[dict get $found slack] - [dict get $flat $name slack]}]
    lappend rows [list [dict get $found group] $name $check $corner [dict get $found slack] \
      [dict get $flat $name slack] $difference [dict get $flat $name same] \
      [dict get $found path] [dict get $flat $name path]]
  }

  # Largest difference at one pin, by direction
  foreach direction {input output} {
    set worst ""
    set count 0
    set over 0
    dict for {pin found} $views_ports {
      lassign $found pin_direction slack
      if {$pin_direction ne $direction || ![dict exists $flat_ports $pin]} {
        continue
      }
      set flat_slack [lindex [dict get $flat_ports $pin] 1]
      set difference [expr {$slack - $flat_slack}]
      incr count
      if {$difference > $tolerance} {
        incr over
      }
      if {$worst eq "" || $difference > [lindex $worst 0]} {
        set worst [list $difference $pin $slack $flat_slack]
      }
    }
    if {$count == 0} {
      error "No partition $direction is timed in both sessions at $corner"
    }
    lappend pin_rows [list $direction $check $corner $count $over {*}$worst]
  }
}

# Write the tables, then the worst path of each section
set text "Boundary paths of the partitions in the functional mode, slack in ps, written by\n"
append text "scripts/boundary_table.tcl through 'make boundary-table' (flow/top.mk) from these databases:\n"
dict for {level source} $levels {
  append text "  $level: $source\n"
}
append text "Views: the top with each partition as its timing view. Flat: every level's netlist and parasitics.\n"
append text "Difference: views less flat. Same path: the views' worst path timed flat, none where a tied input holds it.\n"
set format "%-34s %-6s %-6s %8s %8s %10s %10s  %s\n"
set optimistic {boundary 0 top 0}
set counted {boundary 0 top 0}
foreach {group title} {boundary "Paths across partition boundaries" top "The top's own ports, for comparison"} {
  append text "\n$title\n\n"
  append text [format $format Section Check Corner Views Flat Difference "Same path" ""]
  append text [format $format [string repeat - 34] ------ ------ -------- -------- ---------- ---------- ""]
  foreach row $rows {
    lassign $row row_group name check corner views flat difference same
    if {$row_group ne $group} {
      continue
    }
    dict incr counted $group
    set flag ""
    if {$difference > $tolerance} {
      set flag "views optimistic"
      dict incr optimistic $group
    }
    if {$same ne "none"} {
      set same [format %+.1f $same]
    }
    append text [format $format $name $check $corner [format %+.1f $views] [format %+.1f $flat] \
      [format %+.1f $difference] $same $flag]
  }
}

append text "\nLargest difference at one partition pin, the worst path through each pin\n\n"
set format "%-9s %-6s %-6s %5s %8s %10s  %-36s %8s %8s\n"
append text [format $format Pins Check Corner Timed "Over [format %.1f $tolerance]" Difference Pin Views Flat]
append text [format $format --------- ------ ------ ----- -------- ---------- [string repeat - 36] -------- --------]
foreach row $pin_rows {
  lassign $row direction check corner count over difference pin views flat
  append text [format $format ${direction}s $check $corner $count $over [format %+.1f $difference] $pin \
    [format %+.1f $views] [format %+.1f $flat]]
}

append text "\nWorst paths\n"
foreach row $rows {
  lassign $row group name check corner views flat difference same views_path flat_path
  append text "$name, $check at $corner\n  views: $views_path\n  flat:  $flat_path\n"
}
append text [format "\n%d of %d boundary sections and %d of %d top port sections read the views more than %.1f ps above flat timing\n" \
  [dict get $optimistic boundary] [dict get $counted boundary] [dict get $optimistic top] [dict get $counted top] $tolerance]

set text [join [lmap line [split $text \n] {string trimright $line}] \n]
set channel [open $table_file w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text

# Only the boundary sections judge the views: the top's port budgets count from a reference
# register that lies elsewhere in each reading
if {[dict get $optimistic boundary] > 0} {
  exit 1
}
