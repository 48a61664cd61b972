# Top clock H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Cells of the H-tree, strongest first. Balancing steps a branch down this list.
set htree_ladder {
  BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set htree_root_cell BUFx16f_ASAP7_75t_L
set htree_split_cell BUFx12f_ASAP7_75t_L
set htree_bar_cell BUFx16f_ASAP7_75t_L

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 30 "The clock tree cell $name is not in the libraries"
  }
  return $master
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of an instance pin, in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Make a buffer that drives a net named after it, centred on x at row height y. A net never takes
# an instance's own name, which a netlist could not hold.
proc make_buffer {name cell x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [master_of $cell] $name]
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Put a buffer between a driver and the net it drives
proc insert_stage {name cell driver} {
  global block dbu
  set net [output_net $driver]
  set between [odb::dbNet_create $block ${name}_in]
  $between setSigType CLOCK
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $between
  set inst [odb::dbInst_create $block [master_of $cell] $name]
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $between
  [$inst findITerm Y] connect $net
  return $inst
}

# Take out a buffer that insert_stage put in
proc remove_stage {inst} {
  set between [[$inst findITerm A] getNet]
  set net [output_net $inst]
  set driver ""
  foreach iterm [$between getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  odb::dbInst_destroy $inst
  $driver disconnect
  odb::dbNet_destroy $between
  $driver connect $net
}

# Find the root port and every partition clock pin on its net
set root_name [lindex [lindex $clock_pins 0] 0]
set root_port [$block findBTerm $root_name]
set root_net [$root_port getNet]
set root_x [microns [expr {([[$root_port getBBox] xMin] + [[$root_port getBBox] xMax]) / 2}]]
set root_y [microns [[$root_port getBBox] yMin]]
set taps {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $block_masters} {
    lappend taps $iterm
  }
}
if {[llength $taps] != [llength $partitions]} {
  utl::error FLW 31 "Found [llength $taps] partition clock pins on $root_name, expected [llength $partitions]"
}
puts [format "Root port %s at %.3f %.3f, %d partition taps" $root_name $root_x $root_y [llength $taps]]

# Find the partition under the die centre, which the trunk crosses
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach iterm $taps {
  set box [[$iterm getInst] getBBox]
  if {[microns [$box xMin]] < $centre_x && [microns [$box xMax]] > $centre_x
      && [microns [$box yMin]] < $centre_y && [microns [$box yMax]] > $centre_y} {
    set centre_tap $iterm
  }
}
if {![info exists centre_tap]} {
  utl::error FLW 32 "No partition lies under the die centre"
}
set centre_box [[$centre_tap getInst] getBBox]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set split_y [expr {[microns [$centre_box yMin]] - $macro_halo - 3 * $row_height}]
set north_y [expr {[microns [$centre_box yMax]] + $macro_halo + $row_height}]
puts [format "Trunk crosses %s from %.3f to %.3f" [[$centre_tap getInst] getName] $split_y $north_y]

# Sort the other taps into the north and south pairs
set north_taps {}
set south_taps {}
foreach iterm $taps {
  if {$iterm eq $centre_tap} {
    continue
  }
  lassign [pin_centre $iterm] x y
  if {$y > $centre_y} {
    lappend north_taps $iterm
  } else {
    lappend south_taps $iterm
  }
}
puts "North taps: [lmap iterm $north_taps {pin_name $iterm}]"
puts "South taps: [lmap iterm $south_taps {pin_name $iterm}]"

# Take every sink off the root net, keeping the top's own for its tap
set top_sinks {}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
  if {$iterm ni $taps} {
    lappend top_sinks $iterm
  }
}

# Drive the trunk from the port north to the split below the centre partition
set root [make_buffer htree_root $htree_root_cell $root_x $row_height $root_net]
set trunk [output_net $root]

# Split the trunk into four branches of equal depth: the north half, the
# south half, the centre partition and the top's own registers
set pitch [expr {2 * [microns [[master_of $htree_root_cell] getWidth]]}]
set split_north [make_buffer htree_split_north $htree_split_cell [expr {$root_x - 1.5 * $pitch}] $split_y $trunk]
set split_south [make_buffer htree_split_south $htree_split_cell [expr {$root_x - 0.5 * $pitch}] $split_y $trunk]
set split_centre [make_buffer htree_split_centre $htree_split_cell [expr {$root_x + 0.5 * $pitch}] $split_y $trunk]
set split_top [make_buffer htree_split_top $htree_split_cell [expr {$root_x + 1.5 * $pitch}] $split_y $trunk]

# Carry the north half over the centre partition to the north bar, whose legs
# run to the north pair
set bar_north [make_buffer htree_bar_north $htree_bar_cell $root_x $north_y [output_net $split_north]]
foreach iterm $north_taps {
  $iterm connect [output_net $bar_north]
}

# Drive the south bar from beside the split, with legs to the south pair
set bar_south [make_buffer htree_bar_south $htree_bar_cell [expr {$root_x - $pitch}] [expr {$split_y - 2 * $row_height}] [output_net $split_south]]
foreach iterm $south_taps {
  $iterm connect [output_net $bar_south]
}

# Drive the centre partition from just below its edge
lassign [pin_centre $centre_tap] tap_x tap_y
set leg_centre [make_buffer htree_leg_centre $htree_bar_cell $tap_x [expr {$split_y + 2 * $row_height}] [output_net $split_centre]]
$centre_tap connect [output_net $leg_centre]

# Give the top's own registers a tap of the same depth
set leg_top [make_buffer htree_leg_top $htree_bar_cell [expr {$root_x + $pitch}] [expr {$split_y - 2 * $row_height}] [output_net $split_top]]
set top_tap [output_net $leg_top]
foreach iterm $top_sinks {
  $iterm connect $top_tap
}
puts "[llength $top_sinks] sinks of the top moved to [$top_tap getName]"

set htree_cells [list $root $split_north $split_south $split_centre $split_top $bar_north $bar_south $leg_centre $leg_top]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the latest rising arrival at each partition tap at the slow corner
proc tap_arrivals {} {
  global taps
  set arrivals {}
  foreach iterm $taps {
    set name [pin_name $iterm]
    dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  return $arrivals
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc report_taps {title} {
  set arrivals [tap_arrivals]
  puts "$title:"
  dict for {name arrival} $arrivals {
    puts [format "  %-20s %8.1f ps" $name $arrival]
  }
  puts [format "  spread %.1f ps" [spread $arrivals]]
  return $arrivals
}

# Mean arrival of a group of taps
proc group_arrival {arrivals names} {
  return [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $arrivals $name}]] / [llength $names]}]
}

# Balance the taps against the north pair, which carries the longest wire.
# Each other branch is slowed by the move that brings it closest: a cell of
# the branch one size smaller, or one more buffer stage after its split.
set htree_balance_step 2.0
set stage_cell BUFx8_ASAP7_75t_L
set arrivals [report_taps "Tap arrivals before balancing"]
set reference_taps [lmap iterm $north_taps {pin_name $iterm}]
set branches [list \
  [list htree_south [lmap iterm $south_taps {pin_name $iterm}] $split_south [list $split_south $bar_south]] \
  [list htree_centre [list [pin_name $centre_tap]] $split_centre [list $split_centre $leg_centre]]]
foreach branch $branches {
  lassign $branch name names split cells
  set stages 0
  for {set round 0} {$round < 30} {incr round} {
    set gap [expr {abs([group_arrival $arrivals $reference_taps] - [group_arrival $arrivals $names])}]
    if {$gap < $htree_balance_step} {
      break
    }
    set best_gap $gap
    set best_move ""
    foreach inst $cells {
      set position [lsearch $htree_ladder [[$inst getMaster] getName]]
      if {$position < 0 || $position == [llength $htree_ladder] - 1} {
        continue
      }
      set old_master [$inst getMaster]
      $inst swapMaster [master_of [lindex $htree_ladder [expr {$position + 1}]]]
      estimate_parasitics -placement
      set trial [tap_arrivals]
      set trial_gap [expr {abs([group_arrival $trial $reference_taps] - [group_arrival $trial $names])}]
      if {$trial_gap < $best_gap} {
        set best_gap $trial_gap
        set best_move [list size $inst [lindex $htree_ladder [expr {$position + 1}]]]
      }
      $inst swapMaster $old_master
    }
    set stage [insert_stage ${name}_stage_[expr {$stages + 1}] $stage_cell $split]
    estimate_parasitics -placement
    set trial [tap_arrivals]
    set trial_gap [expr {abs([group_arrival $trial $reference_taps] - [group_arrival $trial $names])}]
    remove_stage $stage
    if {$trial_gap < $best_gap} {
      set best_gap $trial_gap
      set best_move [list stage]
    }
    if {$best_move eq ""} {
      break
    }
    if {[lindex $best_move 0] eq "size"} {
      [lindex $best_move 1] swapMaster [master_of [lindex $best_move 2]]
    } else {
      incr stages
      set stage [insert_stage ${name}_stage_$stages $stage_cell $split]
      lappend cells $stage
      lappend htree_cells $stage
    }
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
  }
}
set arrivals [report_taps "Tap arrivals after balancing"]
foreach inst $htree_cells {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}
detailed_placement

# Trace a clock net up through the tree's buffers to the net of an H-tree
# cell, a gate or a port
proc clock_root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match htree_* [$driver getName]] || [$driver findITerm A] eq "NULL"
        || [[$driver getMaster] getName] ni $::top_tree_cells || [[$driver findITerm A] getNet] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Build the top's own trees below its tap, gated branches included, and the
# hclk tree. Each SRAM is clocked through a gate of its own in its wrapper,
# which the tap's tree balances like any other gate, with the buffer that the
# gated branch puts at the SRAM's clock pin.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set root_nets [list [$top_tap getName]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getName] ne $root_name} {
      lappend root_nets [[$port getNet] getName]
    }
  }
}

# Build the gated branches first, so that the trees from the taps can count
# the time behind each gate when they are balanced
puts "Trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -clk_nets $gated_nets -root_buf BUFx16f_ASAP7_75t_L -buf_list $top_tree_cells -max_skew 30 \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter
puts "Trees from [llength $root_nets] roots: $root_nets"
clock_tree_synthesis -clk_nets $root_nets -root_buf BUFx16f_ASAP7_75t_L -buf_list $top_tree_cells -max_skew 30 \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter

estimate_parasitics -placement

# Mean clock arrival, midway between early and late, over the top's registers
# that capture from or launch to its own ports
proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    dict set register_clock_pins [$inst getName] [list $pin $iterm]
  }
}
set port_registers {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pins $name]} {
    dict set port_registers $name [dict get $register_clock_pins $name]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pins $name]} {
    dict set port_registers $name [dict get $register_clock_pins $name]
  }
}

proc top_insertion {} {
  global port_registers top_tap
  set sum 0.0
  set count 0
  dict for {name register} $port_registers {
    lassign $register pin iterm
    if {[$iterm getNet] eq "NULL" || [clock_root_of [$iterm getNet]] ne $top_tap} {
      continue
    }
    set sum [expr {$sum + [midway $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 34 "No port register hangs from the top's tap"
  }
  return [list [expr {$sum / $count}] $count]
}

# Delay the top's tree so that its port registers sit the insertion target
# below the mean tap arrival, one pad stage at a time
set tap_mean [expr {[tcl::mathop::+ {*}[lmap {name arrival} $arrivals {midway [get_pins $name]}]] / [dict size $arrivals]}]
set pad_cell BUFx4_ASAP7_75t_L
set aim [expr {$insertion_target + $insertion_estimate_shift}]
set pads {}
for {set stage 1} {$stage <= 20} {incr stage} {
  lassign [top_insertion] mean count
  set short [expr {$tap_mean + $aim - $mean}]
  puts [format "Top port registers: %d, mean arrival %.1f ps, %.1f ps short of the target" $count $mean $short]
  if {$short < $insertion_tolerance / 2} {
    break
  }
  set pad [insert_stage htree_pad_$stage $pad_cell $leg_top]
  lappend pads $pad
  lappend htree_cells $pad
  estimate_parasitics -placement
}
# Size the last two pad stages together for the closest fit. One pad stage moves the mean by
# about 24 ps, and sizing the last one alone left it 7 ps over the aim (top-18).
set sized [lrange $pads end-1 end]
if {[llength $sized] > 0} {
  set best_masters [lmap pad $sized {$pad getMaster}]
  lassign [top_insertion] mean count
  set best_error [expr {abs($tap_mean + $aim - $mean)}]
  set combinations [lmap cell $htree_ladder {list $cell}]
  if {[llength $sized] == 2} {
    set combinations {}
    foreach first $htree_ladder {
      foreach second $htree_ladder {
        lappend combinations [list $first $second]
      }
    }
  }
  foreach combination $combinations {
    foreach pad $sized cell $combination {
      $pad swapMaster [master_of $cell]
    }
    estimate_parasitics -placement
    lassign [top_insertion] mean count
    set error [expr {abs($tap_mean + $aim - $mean)}]
    if {$error < $best_error} {
      set best_error $error
      set best_masters [lmap pad $sized {$pad getMaster}]
    }
  }
  foreach pad $sized master $best_masters {
    $pad swapMaster $master
  }
  estimate_parasitics -placement
}
lassign [top_insertion] mean count
puts [format "Top insertion below its tap: %.1f ps over %d port registers (target %.0f)" [expr {$mean - $tap_mean}] $count $insertion_target]

# Keep the H-tree as built through the later repairs
foreach inst $htree_cells {
  $inst setDoNotTouch 1
  if {$inst ne $leg_top} {
    [output_net $inst] setDoNotTouch 1
  }
}

