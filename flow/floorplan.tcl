# Floorplan
source $::env(LAYOUT_FLOW_DIR)/common.tcl

# Read the netlist and its constraints
read_physical
read_libraries SS
read_verilog $::env(LAYOUT_NETLIST)
link_design $level
read_constraints

# Find the row site and its grid
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Sum the standard-cell area as it stands after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  foreach {flop scan} $scan_swap {
    if {[string match ${flop}_* $name]} {
      set master [$db findMaster [string map [list $flop $scan] $name]]
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "Standard-cell area with scan flops: %.1f um2" $cell_area]

# Area of the macros and their halos inside the core, counting overlaps once
proc blocked_area {} {
  global block dbu macro_halo
  set core [$block getCoreArea]
  set boxes {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    lappend boxes [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * double($yb - $ya)}]
          break
        }
      }
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# Place one macro with its lower-left corner at x y, on the row and site grid
proc place_block {inst x y orient} {
  global dbu site_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$y0 + floor(($y - $y0) / $row_height + 1e-6) * $row_height}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $orient]
}

# Build a die with its rows and tracks
proc make_floorplan {die_width die_height} {
  global core_margin site_width row_height platform
  set margin_x [snap $core_margin $site_width]
  set margin_y [snap $core_margin $row_height]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
  source $platform/openRoad/make_tracks.tcl
}

# List the macros of matching masters, sorted by instance name
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Size the outline, place the macros and repeat until the blocked area settles
if {[info exists outline_aspect]} {
  set blocked 0.0
  set tallest_macro 0.0
  foreach inst [macros_of *] {
    set master [$inst getMaster]
    set tallest_macro [expr {max($tallest_macro, [$master getHeight] / double($dbu))}]
    set blocked [expr {$blocked + ([$master getWidth] / double($dbu) + 2 * $macro_halo) * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    set core_area [expr {$cell_area / $start_utilization + $blocked}]

    # Solve (W - 2m)(aW - 2m) = core area for the die width W
    set a $outline_aspect
    set b [expr {-2.0 * $core_margin * (1 + $a)}]
    set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
    set die_width [snap [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}] [expr {2 * $site_width}]]
    set die_height [snap [expr {$die_width * $outline_aspect}] [expr {2 * $row_height}]]

    # Raise the outline where the tallest macro would not fit, at the cost of a lower start utilization
    set least_height [expr {$tallest_macro + $macro_halo + 2 * $core_margin}]
    if {$die_height < $least_height} {
      puts [format "Outline raised from %.3f um high to fit a %.3f um macro" $die_height $tallest_macro]
      set die_height [snap [expr {$least_height + $row_height}] [expr {2 * $row_height}]]
      set die_width [snap [expr {$die_height / $outline_aspect}] [expr {2 * $site_width}]]
    }
    make_floorplan $die_width $die_height
    source $flow_dir/$level.macros.tcl
    set placed_blocked [blocked_area]
    puts [format "Pass %d: outline %.3f x %.3f um, blocked %.1f um2" $pass $die_width $die_height $placed_blocked]
    if {abs($placed_blocked - $blocked) < 1.0} {
      break
    }
    set blocked $placed_blocked
  }
} else {
  source $flow_dir/$level.macros.tcl
}

# Report the start utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set free_area [expr {$core_area - [blocked_area]}]
puts [format "Die %.3f x %.3f um, core %.1f um2, free of macros and halos %.1f um2" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] $core_area $free_area]
puts [format "Start utilization: %.2f%%" [expr {100.0 * $cell_area / $free_area}]]

# Write the figures for the run records
file mkdir $out_dir/reports
set summary [open $out_dir/reports/floorplan.txt w]
puts $summary [format "die_width_um %.3f" [expr {[[$block getDieArea] dx] / double($dbu)}]]
puts $summary [format "die_height_um %.3f" [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "free_area_um2 %.1f" $free_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "start_utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
close $summary

# Cut rows round the macros and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_size -row_min_height $row_min_size

# Keep the rows along the pin edges sparse
if {[info exists sparse_band]} {
  foreach {edge width} $sparse_band {
    set depth [expr {round($width * $dbu)}]
    switch $edge {
      left   {set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]]}
      right  {set box [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]}
      bottom {set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]}
      top    {set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]}
    }
    set band [odb::dbBlockage_create $block {*}$box]
    $band setMaxDensity $sparse_band_density
  }
}

# Keep the channels between facing SRAM columns sparse, with their open ends. Each channel
# carries the pin wires of both columns out to its mouth, and logic packed into it left the
# router unable to close the mouth of the segment's south pair.
if {[info exists sram_channel_density]} {
  set mouth [expr {round($sram_channel_mouth * $dbu)}]
  set widest [expr {round(($sram_channel + 0.01) * $dbu)}]
  set srams [macros_of *]
  foreach west $srams {
    foreach east $srams {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set gap [expr {[$east_box xMin] - [$west_box xMax]}]
      set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
      set top [expr {min([$west_box yMax], [$east_box yMax])}]
      if {$gap <= 0 || $gap > $widest || $top <= $bottom} continue
      set box [list [$west_box xMax] [expr {max($bottom - $mouth, [$core yMin])}] \
        [$east_box xMin] [expr {min($top + $mouth, [$core yMax])}]]
      set channel [odb::dbBlockage_create $block {*}$box]
      $channel setMaxDensity $sram_channel_density
      puts [format "Sparse SRAM channel between %s and %s, %.2f um wide" [$west getName] [$east getName] \
        [expr {$gap / double($dbu)}]]
    }
  }
}

check_macros

save_step 1_floorplan
