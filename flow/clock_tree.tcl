# Clock tree
source $::env(LAYOUT_FLOW_DIR)/common.tcl
read_corner_libraries
read_db $out_dir/7_detail_place.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price the clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock while the tree is built. The builder would put them on
# a tree of their own, clocked well ahead of the registers, and hold repair would pay.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Build the tree
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter

# Follow a net of the tree up through its buffers to the net that the tree was built on
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# List the leaf nets of the tree, with their drivers and the nets that their trees were built on
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set drives_registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_registers 1
      }
    }
    if {$driver ne "" && $drives_registers} {
      lappend leaves [list $net $driver [[tree_root $net] getName]]
    }
  }
  return $leaves
}

# Give each SRAM a leaf buffer of its own at its clock pin, a copy of the nearest leaf buffer
# of the tree that it was taken off, driven for now by the same net. No leaf then carries the
# SRAM's pin on top of its registers, which slowed those leaves' edges.
set leaves [leaf_nets]
puts "[llength $leaves] leaf nets drive registers"
set sram_buffers 0
set sram_hookups {}
foreach item $sram_clock_pins {
  lassign $item iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 21 "No leaf of the tree on $root for [[$iterm getInst] getName]"
  }
  incr sram_buffers
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$sram_buffers]
  lappend sram_hookups [list $buffer $iterm $root]
  set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s gets a %s of its own beside %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$nearest getMaster] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
detailed_placement
check_supplies

# Time with the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hang each SRAM buffer from the input net of the nearest leaf that clocks the SRAM within
# the tolerance of the mean register arrival at SS, or else from the one that comes closest.
# The nearest leaf alone can feed clock gates, whose subtrees make up the delay that the
# SRAM buffer lacks, which clocked SRAMs far ahead of their registers. Each trial is timed,
# because the wire from a farther net adds delay that the leaf's own arrival does not show.
set register_mean [lindex [arrival_spread [register_clock_pins] SS] 0]
foreach hookup $sram_hookups {
  lassign $hookup buffer iterm root
  set sram_pin [get_full_name [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root eq $root} {
      lassign [$driver getLocation] x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
    }
  }
  set chosen ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_clock_candidates - 1}]] {
    lassign $candidate distance driver
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $sram_pin SS] - $register_mean}]
    if {$chosen eq "" || abs($offset) < abs($chosen_offset)} {
      set chosen $driver
      set chosen_offset $offset
      set chosen_distance $distance
    }
    if {abs($offset) <= $sram_clock_tolerance} {
      break
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
  puts [format "%s hangs from the input of %s, %.1f um away, %+.1f ps from the mean register arrival" \
    $sram_pin [$chosen getName] [expr {$chosen_distance / double($dbu)}] $chosen_offset]
}
estimate_parasitics -placement
foreach corner {SS FF} {
  foreach {pin offset} [sram_clock_offsets $corner] {
    puts [format "%s at %s: %+.1f ps against the mean register arrival" $pin $corner $offset]
  }
}

set port_pins [port_register_clock_pins]
puts "[llength $port_pins] port registers"
set insertion [lindex [arrival_spread $port_pins SS] 0]
puts [format "Insertion at SS after the tree: %.1f ps to the mean of the port registers" $insertion]

# Bring the insertion up to the common target with buffers at the root, next to the clock pin
set clock_net [[$block findBTerm clk] getNet]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set pad_x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
set pad_y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
set aim [expr {$insertion_target + $insertion_estimate_shift}]
set pads 0
set step 20.0
while {$aim - $insertion > $step / 2.0 && $pads < $insertion_pad_limit} {
  incr pads
  set pad [insert_buffer -buffer_cell $insertion_pad_buffer -net [$clock_net getName] -location [list $pad_x $pad_y] \
    -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads]
  estimate_parasitics -placement
  set before $insertion
  set insertion [lindex [arrival_spread $port_pins SS] 0]
  set step [expr {$insertion - $before}]
  puts [format "Root buffer %d: insertion %.1f ps" $pads $insertion]
}

# Size the last root buffer to bring the insertion nearest the aim
if {$pads > 0} {
  set best_cell $insertion_pad_buffer
  set best_error [expr {abs($insertion - $aim)}]
  foreach cell $insertion_trim_buffers {
    replace_cell $pad $cell
    estimate_parasitics -placement
    set trial [lindex [arrival_spread $port_pins SS] 0]
    puts [format "Last root buffer as %s: insertion %.1f ps" $cell $trial]
    if {abs($trial - $aim) < $best_error} {
      set best_cell $cell
      set best_error [expr {abs($trial - $aim)}]
    }
  }
  replace_cell $pad $best_cell
}
detailed_placement

# Move the late paths into SLVT, then repair at both corners in both modes
source $flow_dir/vt_assign.tcl
assign_slvt -placement
repair_modes -placement
detailed_placement
check_placement -verbose
check_supplies

# Report the tree and timing at both corners
estimate_parasitics -placement
set reports $out_dir/reports
file mkdir $reports
set summary [open $reports/clock_tree.txt w]
puts $summary "root_pad_buffers $pads"
foreach corner {SS FF} {
  lassign [arrival_spread $port_pins $corner] mean least greatest
  puts [format "Port registers at %s: mean %.1f ps, from %.1f to %.1f ps" $corner $mean $least $greatest]
  puts $summary [format "insertion_%s_ps %.1f" $corner $mean]
  puts $summary [format "port_skew_%s_ps %.1f" $corner [expr {$greatest - $least}]]
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
close $summary
report_clock_skew
report_step_timing $reports clock_tree
if {abs([lindex [arrival_spread $port_pins SS] 0] - $aim) > $insertion_tolerance} {
  puts "MISS: insertion at SS is outside $aim +- $insertion_tolerance ps on the placement estimate"
}

save_step 8_clock_tree
