# Failing setup paths by class

# Read one level's saved database at SS with the functional constraints
set level $::env(STUDY_LEVEL)
set database $::env(STUDY_DB)
set platform $::env(ASAP7_PLATFORM)
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach name {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$name.lib
}
foreach view [split [string trim [expr {[info exists ::env(STUDY_VIEWS)] ? $::env(STUDY_VIEWS) : ""}]]] {
  if {$view ne ""} { read_liberty $view }
}
read_db $database

# Propagate the tree where the database has one, else time with ideal clocks
set routed [expr {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""}]
set ::clock_tree_built [expr {[info exists ::env(STUDY_CLOCKED)] && $::env(STUDY_CLOCKED)}]
read_sdc $::env(STUDY_SDC)
source $platform/setRC.tcl
if {$routed} {
  read_spef $::env(STUDY_SPEF)
} else {
  estimate_parasitics -placement
}

# Name the class of a path from its start and end points
proc path_class {start end group} {
  set pins "$start $end"
  if {$group ne ""} {
    return "AHB and reset crossings"
  }
  if {[string match *u_macro* $start]} { return "SRAM access" }
  if {[string match *u_macro* $end]} { return "SRAM setup" }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    set port [expr {[string first / $start] < 0 ? $start : $end}]
    if {[string match nbr_* $port] || [string match *nbr_* $port]} { return "neighbour links" }
    if {[string match retry_* $port] || [string match release_* $port] || [string match done_* $port]} {
      return "retry paths between levels"
    }
    return "other ports ([lindex [split $port {[}] 0])"
  }
  foreach {pattern class} {
    *u_divider* "divider and pad multipliers"
    *u_pad* "divider and pad multipliers"
    *u_backoff* "contention and backoff"
    *u_fold* "merge fold"
    *u_assign* "assignment unit"
    *u_txop* "coordinator"
    *u_coordinator* "coordinator"
  } {
    if {[string match $pattern $end]} { return $class }
  }
  set unit [lindex [split [string trimleft $end /] .] 0]
  return "other logic ($unit)"
}

# Collect the worst path to every endpoint under the slack limit and sort them by class
set slack_max [expr {[info exists ::env(STUDY_SLACK_MAX)] ? $::env(STUDY_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set classes [dict create]
foreach path $ends {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set group [expr {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock] ? "crossing" : ""}]
  if {$end_clock ne "" && [get_name $end_clock] eq "hclk"} { set group hclk }
  set class [path_class $start $end $group]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 1e9 "" ""]
  }
  lassign [dict get $classes $class] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set classes $class [list $count $worst $worst_start $worst_end]
}

# Print one row a class, worst first
puts "\nSetup endpoints of $level at SS under $slack_max ps by class ([llength $ends] in all)"
puts [format "worst_setup_ps %.1f" [sta::worst_slack -max]]
puts [format "total_negative_setup_ps %.1f" [sta::total_negative_slack -max]]
set rows {}
dict for {class entry} $classes {
  lappend rows [list $class {*}$entry]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row class count worst start end
  puts [format "%-42s %6d endpoints  worst %8.1f ps  %s -> %s" $class $count $worst $start $end]
}
