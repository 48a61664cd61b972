# Timing views of the top against flat timing at its ports

set side $::env(HANDOFF_SIDE)
set work_dir $::env(HANDOFF_WORK)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(FLAT_TOP)
set sdc $::env(LAYOUT_SDC)

# Interfaces of the top: name, direction, clock and ports, as the constraints group them
set interfaces {
  {Descriptor input clk {desc_valid desc_data*}}
  {Descriptor output clk {desc_ready}}
  {{Block ack} input clk {ba_valid ba_data* ba_last}}
  {{Block ack} output clk {ba_ready}}
  {{CCA and NAV} input clk {phy_cca* phy_nav_*}}
  {{Transmit commands} output clk {phy_tx_*}}
  {AHB-Lite input hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready}}
  {AHB-Lite output hclk {hreadyout hresp hrdata*}}
}

# Setup is compared at SS and hold at FF
set checks {SS max FF min}

# Figure of the worst path in ps. Inputs give the setup or hold time at the pin, outputs the
# latest or earliest clock to output, all against the clock edge at the clock pin.
proc figure {direction delay period slack} {
  if {$delay eq "max"} {
    return [expr {$period - $slack}]
  }
  return [expr {$direction eq "input" ? -$slack : $slack}]
}

# Worst path of one interface with every port delay at zero, as a list of figure, port,
# startpoint, endpoint and whether an SRAM starts or ends it
proc worst_path {direction clock patterns delay period} {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "No port matches $patterns"
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
    set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set_output_delay 0 -clock $clock $ports
    set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set sram 0
  foreach pin [list $start $end] {
    if {[string first / [get_full_name $pin]] >= 0
        && [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      set sram 1
    }
  }
  set port [expr {$direction eq "input" ? $start : $end}]
  return [list [figure $direction $delay $period [get_property $path slack]] \
    [get_full_name $port] [get_full_name $start] [get_full_name $end] $sram]
}

# Write the figures of one side at one corner, a row for each interface
proc write_figures {corner periods} {
  global interfaces checks side work_dir
  set delay [dict get $checks $corner]
  set file [open $work_dir/compare_${side}_$corner.txt w]
  set row 0
  foreach interface $interfaces {
    lassign $interface name direction clock patterns
    set found [worst_path $direction $clock $patterns $delay [dict get $periods $clock]]
    if {[llength $found] > 0} {
      puts $file [list $row {*}$found]
      puts [format "%s %s, %s at %s: %.1f ps at %s" $name $direction \
        [expr {$delay eq "max" ? "setup" : "hold"}] $corner [lindex $found 0] [lindex $found 1]]
    } else {
      puts "$name $direction at $corner: no path"
    }
    incr row
  }
  close $file
}

# Periods, derates and output load as the functional constraints set them. The constraints
# can't be read on the view alone, since their SRAM derates would match no cell and stand for
# every cell instead.
proc constraint_values {} {
  global sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set periods {}
  foreach {match name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $text] {
    dict set periods $name $period
  }
  foreach {name pattern} {early {^set_timing_derate -early (\S+)$} late {^set_timing_derate -late (\S+)$}
                          load {^set_load (\S+) \[all_outputs\]}} {
    if {![regexp -line $pattern $text -> value]} {
      error "No $name value in $sdc"
    }
    set values($name) $value
  }
  return [list $periods $values(early) $values(late) $values(load)]
}

# Time the view of one corner through a wrapper that only instantiates it, with the clocks
# propagated so that the timer adds nothing to the view's own clock tree delays. The view's
# clock-to-output arcs leave out the derates, which its setup and hold arcs hold, so the
# constraints' derates are set on it as the top sets them on its partitions' views.
if {$side eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  lassign [constraint_values] periods early late load
  set file [open $handoff_dir/$top.v]
  set header ""
  while {[gets $file line] >= 0 && ![regexp {^\s*(wire|assign)\y} $line]} {
    append header $line \n
  }
  close $file
  if {![regexp {module\s+(\S+)\s*\(([^)]*)\);(.*)} $header -> name port_list declarations] || $name ne $top} {
    error "No module $top at the head of $handoff_dir/$top.v"
  }
  set port_names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
  set connections [lmap port $port_names {string cat . $port ( $port )}]
  set wrapper $work_dir/${top}_view.v
  set file [open $wrapper w]
  puts $file "module ${top}_view ([join $port_names {, }]);$declarations $top u_view ([join $connections {, }]);\nendmodule"
  close $file
  read_liberty $handoff_dir/${top}_$corner.lib
  read_verilog $wrapper
  link_design ${top}_view
  dict for {name period} $periods {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early $early
  set_timing_derate -late $late
  set_load $load [all_outputs]
  write_figures $corner $periods
  exit
}

# Time the flat design of one corner with the functional constraints as the views were written:
# no driving cells, the clocks propagated, no uncertainty, and port delays that count from the
# clock edge at the pin instead of the mean register arrival
if {$side eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  set corner $::env(HANDOFF_CORNER)
  read_flat_design [list $corner]
  set ::env(SDC_NO_DRIVERS) 1

  # Read the constraints as before the tree, so that their port delays name no reference
  # register, since a delay with a reference pin can't be replaced by the zero delays below
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set periods {}
  foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
  }
  write_figures $corner $periods
  exit
}

# Table of both sides, which stops where a row has no figure
if {$side ne "table"} {
  error "HANDOFF_SIDE must be liberty, flat or table, not $side"
}
set figures {}
foreach part {liberty flat} {
  foreach {corner delay} $checks {
    set file [open $work_dir/compare_${part}_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
      dict set figures $part $corner [lindex $line 0] [lrange $line 1 end]
    }
    close $file
  }
}
set table [open $handoff_dir/liberty_vs_flat.txt w]
puts $table "Timing views of $top against flat timing of the same layouts, written by scripts/handoff_compare.tcl"
puts $table ""
puts $table "Each figure is the worst over the interface's ports with every port delay at zero, in ps, against the clock"
puts $table "edge at the clock pin. Inputs give the setup or hold time at the pin, outputs the latest (SS) or"
puts $table "earliest (FF) clock to output. The difference is the view's figure less the flat one."
puts $table ""
puts $table "The view is timed with the constraints' derates on its delay arcs, as the top times its partitions'"
puts $table "views. Its clock-to-output arcs hold no derate, while its setup and hold arcs do."
puts $table ""
set rule "==================  =========  =====  =======  =======  ==========  =======  =======  ==========  ========"
puts $table $rule
puts $table [format "%-18s  %-9s  %-5s  %7s  %7s  %10s  %7s  %7s  %10s  %-8s" Interface Direction Clock \
  "SS view" "SS flat" Difference "FF view" "FF flat" Difference Estimate]
puts $table $rule
set missing {}
set paths {}
set row 0
foreach interface $interfaces {
  lassign $interface name direction clock patterns
  set cells [list $name $direction $clock]
  set estimate no
  foreach {corner delay} $checks {
    foreach part {liberty flat} {
      if {![dict exists $figures $part $corner $row]} {
        lappend missing "$name $direction, $part at $corner"
      }
    }
    if {[dict exists $figures liberty $corner $row] && [dict exists $figures flat $corner $row]} {
      set view [lindex [dict get $figures liberty $corner $row] 0]
      lassign [dict get $figures flat $corner $row] flat port start end sram
      set difference [expr {abs($view - $flat) < 0.05 ? 0.0 : $view - $flat}]
      lappend cells [format %.1f $view] [format %.1f $flat] [format %+.1f $difference]
      lappend paths [list $name $direction $corner $start $end]
      if {$sram} {
        set estimate yes
      }
    } else {
      lappend cells - - -
    }
  }
  lappend cells $estimate
  puts $table [string trimright [format "%-18s  %-9s  %-5s  %7s  %7s  %10s  %7s  %7s  %10s  %-8s" {*}$cells]]
  incr row
}
puts $table $rule
puts $table ""
puts $table "A row is an estimate where its flat path starts or ends at an SRAM, whose Liberty is a typical view only."
puts $table ""
puts $table "Worst flat paths"
puts $table ""
foreach path $paths {
  lassign $path name direction corner start end
  puts $table [format "%-18s  %-9s  %s  %s -> %s" $name $direction $corner $start $end]
}
close $table
if {[llength $missing] > 0} {
  file rename -force $handoff_dir/liberty_vs_flat.txt $work_dir/liberty_vs_flat.incomplete.txt
  puts "FAIL: [llength $missing] figures are missing, first [lindex $missing 0] (see $work_dir/liberty_vs_flat.incomplete.txt)"
  exit 1
}
puts "Wrote $handoff_dir/liberty_vs_flat.txt"
