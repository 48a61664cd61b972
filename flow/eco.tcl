# Top ECO on the released final database
source $::env(LAYOUT_FLOW_DIR)/common.tcl
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $::env(ASAP7_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports
file mkdir $reports
source $::env(ECO_CONES)

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Signature of a net's routing, to count the nets that the ECO reroutes
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    append data [$wire getOpcode $i] . [$wire getData $i] " "
  }
  return [list [$wire getLength] [$wire length] [zlib crc32 $data]]
}

# List the released cells that moved
proc moved_cells {} {
  global block start_cells
  set moved {}
  dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ([lindex $start 1] ne [$inst getLocation] || [lindex $start 2] ne [$inst getOrient])} {
      lappend moved $name
    }
  }
  return $moved
}

# Note each net whose pins change, so that its wires go before it is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Record every cell and every net's routing as released
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}
puts "Released database: [dict size $start_cells] cells, [dict size $start_wires] nets"

# Time the released top on its own extracted wires, for the comparison
read_spef [file dirname $::env(ECO_START)]/11_final.spef
proc report_figures {file title} {
  set out [open $file w]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_constraints $::env(LAYOUT_SHIFT_SDC)
    }
    foreach corner {SS FF} {
      set setup [sta::worst_slack -max -corner $corner]
      set hold [sta::worst_slack -min -corner $corner]
      puts $out [format "setup_%s_%s_ps %.1f" $mode $corner $setup]
      puts $out [format "hold_%s_%s_ps %.1f" $mode $corner $hold]
      puts [format "%s, %s at %s: setup %.1f ps, hold %.1f ps" $title $mode $corner $setup $hold]
    }
  }
  read_constraints
  close $out
}
report_figures $reports/eco_released.txt "Released top"

# Clock port that a clock net comes from, through the buffers and inverters of its tree
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Leaves of the top's own clk tree and of the scan enable tree, with the pins each drives
set clock_leaves {}
set enable_leaves {}
foreach net [$block getNets] {
  set flops 0
  set enables 0
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {$pin eq "CLK" && [string match SDF* [$master getName]]} {
      incr flops
    } elseif {$pin eq "SE"} {
      incr enables
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {$flops > 0 && [clock_source $net] eq "clk"} {
    lappend clock_leaves [list $net $flops [location $driver]]
  } elseif {$enables > 0 && [string match scan_enable_buffer_* [$driver getName]]} {
    lappend enable_leaves [list $net $enables [location $driver]]
  }
}
puts "[llength $clock_leaves] leaves on clk and [llength $enable_leaves] scan enable leaves"

# Note the clock arrival at the released flops of each clk leaf, to see what the new flops cost them
set leaf_flops [dict create]
set released_arrivals [dict create]
foreach leaf $clock_leaves {
  set net [lindex $leaf 0]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set pin "[[$iterm getInst] getName]/CLK"
      dict lappend leaf_flops [$net getName] $pin
      foreach corner {SS FF} {
        dict set released_arrivals $corner $pin [clock_arrival $pin $corner]
      }
    }
  }
}

global_route -start_incremental

# Disconnect the changed register inputs
set removed_cells {}
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint register pin target
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 60 "$register has no pin $pin"
  }
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
}

# Find a flop's chain by following its scan output, through any buffers, to a scan_out port
# Repair buffers may drive logic and the next scan input at once, so each step searches the
# whole buffer tree below a flop's output.
proc next_in_chain {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return [list port $chain]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {}
}

proc chain_of {inst} {
  for {set step 0} {$step < 2000} {incr step} {
    set next [next_in_chain [[$inst findITerm QN] getNet]]
    if {$next eq ""} {
      utl::error FLW 79 "The scan path from [$inst getName] ends short of a scan_out port"
    }
    lassign $next kind value
    if {$kind eq "port"} {
      return $value
    }
    set inst $value
  }
  utl::error FLW 80 "The scan path does not end within 2000 flops"
}

# Check that a net feeds scan inputs alone, directly or through buffers
proc scan_loads_only {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {![regexp {^(BUF|HB)} [$master getName]] || ![scan_loads_only [[[$iterm getInst] findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

# Read the released chain lengths that the stitch step reported
set chain_lengths [dict create]
set chain_clocks [dict create]
set file [open [file dirname $::env(ECO_START)]/scan_stitch.log]
foreach line [split [read $file] \n] {
  if {[regexp {^Chain ([0-9]+) on (\S+): ([0-9]+) flops$} [string trim $line] -> chain clock length]} {
    dict set chain_lengths $chain $length
    dict set chain_clocks $chain $clock
  }
}
close $file
if {[dict size $chain_lengths] == 0} {
  utl::error FLW 81 "No chain lines in the released stitch report"
}

# Count the removed registers out of their chains before any is disconnected
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 75 "No register $name to take out"
  }
  set chain [chain_of $inst]
  dict incr chain_lengths $chain -1
  puts "  $name leaves chain $chain"
}

# Take out the registers that the patch removes. Their data cones are swept with the others, and
# each chain is bridged from the scan input of a removed flop to what its output fed.
set bridges [dict create]
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 75 "No register $name to take out"
  }
  dict set bridges [[[$inst findITerm QN] getNet] getName] [[[$inst findITerm SI] getNet] getName]
  foreach pin {D CLK SE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    touch $net
    if {$pin eq "D"} {
      lappend old_nets $net
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}

# Sweep the gates left driving nothing
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets net]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend old_nets [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "Swept [llength $removed_cells] cells of the old cones"

# Hand what each removed flop's output still feeds, which must be scan inputs alone, to the
# chain ahead of it
dict for {output input} $bridges {
  while {[dict exists $bridges $input]} {
    set input [dict get $bridges $input]
  }
  set net [$block findNet $output]
  if {![scan_loads_only $net]} {
    utl::error FLW 76 "The output $output of a removed register still feeds logic"
  }
  set chain [$block findNet $input]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain
  }
  touch $chain
  dict unset touched $output
  odb::dbNet_destroy $net
  puts "Bridged the chain from $input over $output"
}

# Create the new registers as their scan twins, each with its output net
set new_cells {}
set new_registers {}
set new_nets [dict create]
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 61 "Net $name is in the released database already"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}
proc new_cell {name master_name} {
  global db block new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 62 "No cell $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 63 "Instance $name is in the released database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}
foreach register $eco_new_registers {
  lassign $register name flop output
  set scan ""
  foreach {plain twin} $scan_swap {
    if {[string match ${plain}_* $flop]} {
      set scan [string map [list $plain $twin] $flop]
    }
  }
  if {$scan eq ""} {
    utl::error FLW 64 "$flop of $name has no scan twin"
  }
  set inst [new_cell $name $scan]
  [$inst findITerm QN] connect [new_net $output]
  lappend new_registers $inst
}

# Create the cone cells on their new nets, and keep their leaf pins for later
set leaf_pins {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [new_cell $name $master]
  foreach connection $connections {
    lassign $connection pin target
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 65 "$master has no pin $pin"
    }
    if {[lindex $target 0] eq "new"} {
      $iterm connect [new_net [lindex $target 1]]
    } else {
      lappend leaf_pins [list $iterm $target]
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint register pin target
  set iterm [[$block findInst $register] findITerm $pin]
  if {[lindex $target 0] eq "new"} {
    $iterm connect [new_net [lindex $target 1]]
  } else {
    lappend leaf_pins [list $iterm $target]
  }
}

# Net of a leaf in the database, and the copies of it that buffers drive
proc leaf_net {target} {
  global block
  lassign $target kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 66 "No port $name"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 67 "No instance $name for a leaf of the cones"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 68 "$name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "${::eco_prefix}[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 69 "Net [$net getName] has no driver"
}
proc buffered_copies {net} {
  set copies [list [list $net [driver_location $net]]]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
        lappend copies [list $output [location $inst]]
        lappend pending $output
      }
    }
  }
  return $copies
}
proc nearest_copy {copies point} {
  set best ""
  foreach copy $copies {
    if {$best eq "" || [distance [lindex $copy 1] $point] < [distance [lindex $best 1] $point]} {
      set best $copy
    }
  }
  return [lindex $best 0]
}

# Find a place for each new cell: the median of the pins it connects to, existing cells held
# where they are. The middle of the patch is the median of the registers it reads and changes,
# each counted once, and a leaf counts at its copy nearest that middle, so that a signal with a
# long buffer tree, such as the core reset, does not pull the cells away.
set copies [dict create]
set leaf_of [dict create]
set anchors [dict create]
foreach item $leaf_pins {
  lassign $item iterm target
  if {![dict exists $copies $target]} {
    dict set copies $target [buffered_copies [leaf_net $target]]
  }
  dict set leaf_of $iterm $target
  dict set anchors $target [lindex [dict get $copies $target] 0 1]
}
foreach endpoint $eco_endpoints {
  set inst [$block findInst [lindex $endpoint 0]]
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set anchors [$inst getName] [location $inst]
  }
}
set anchors [dict values $anchors]
set centre [list [median [lmap point $anchors {lindex $point 0}]] [median [lmap point $anchors {lindex $point 1}]]]
puts [format "Middle of the patch: %.2f %.2f um" [microns [lindex $centre 0]] [microns [lindex $centre 1]]]
set anchor_of [dict create]
dict for {target list} $copies {
  dict set anchor_of $target [driver_location [nearest_copy $list $centre]]
}
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[dict exists $leaf_of $iterm]} {
        lappend points [dict get $anchor_of [dict get $leaf_of $iterm]]
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        set name [[$other getInst] getName]
        if {[dict exists $places $name]} {
          lappend points [dict get $places $name]
        } else {
          lappend points [location [$other getInst]]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places [$inst getName] [list [median [lmap point $points {lindex $point 0}]] \
        [median [lmap point $points {lindex $point 1}]]]
    }
  }
}

# Connect each leaf pin to the copy of its signal nearest the place of its cell. A pin farther from
# that copy's driver than the reach gets a new buffer beside the driver instead, so that the long
# wire is a new net, which the repair may buffer again, and not a weak released driver's.
set reach [expr {$eco_leaf_reach * $dbu}]
set leaf_buffers [dict create]
foreach item $leaf_pins {
  lassign $item iterm target
  set name [[$iterm getInst] getName]
  set point [expr {[dict exists $places $name] ? [dict get $places $name] : [location [$iterm getInst]]}]
  set net [nearest_copy [dict get $copies $target] $point]
  if {[distance [driver_location $net] $point] > $reach} {
    if {![dict exists $leaf_buffers [$net getName]]} {
      set index [dict size $leaf_buffers]
      set buffer [new_cell ${eco_prefix}leaf_buffer_$index $eco_leaf_buffer]
      set buffered [new_net ${eco_prefix}leaf_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      dict set places [$buffer getName] [driver_location $net]
      dict set leaf_buffers [$net getName] $buffered
      touch $net
      puts [format "  %s buffers %s for a pin %.1f um from its driver" [$buffer getName] [$net getName] \
        [microns [distance [driver_location $net] $point]]]
    }
    set net [dict get $leaf_buffers [$net getName]]
  }
  $iterm connect $net
  touch $net
}

# Put each new cell at its place, inside the core
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, int($x - $width / 2)))}] \
    [expr {max([$core yMin], min([$core yMax] - $height, int($y - $height / 2)))}]
  $inst setPlacementStatus PLACED
}

# Nearest leaf with room, counting the pins that the new flops add
proc nearest_leaf {leaves point limit} {
  set best -1
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lassign [lindex $leaves $i] net pins place
    if {$pins >= $limit} {
      continue
    }
    if {$best < 0 || [distance $place $point] < [distance [lindex $leaves $best 2] $point]} {
      set best $i
    }
  }
  if {$best < 0} {
    utl::error FLW 70 "No leaf with fewer than $limit pins"
  }
  return $best
}

# Hang each new flop on a clock leaf and a scan enable leaf near it, and put it into a chain
# just ahead of the nearest released flop on the same leaf that is not the first of its chain,
# so that it stands between two flops of one clock
set chain_heads {}
foreach inst $new_registers {
  set point [location $inst]
  set index [nearest_leaf $clock_leaves $point $eco_clock_leaf_limit]
  lassign [lindex $clock_leaves $index] clock_net pins place
  set held [$clock_net isDoNotTouch]
  $clock_net setDoNotTouch 0
  [$inst findITerm CLK] connect $clock_net
  $clock_net setDoNotTouch $held
  touch $clock_net
  lset clock_leaves $index 1 [expr {$pins + 1}]

  set index [nearest_leaf $enable_leaves $point $eco_scan_enable_limit]
  lassign [lindex $enable_leaves $index] enable_net pins place
  $enable_net setDoNotTouch 0
  [$inst findITerm SE] connect $enable_net
  $enable_net setDoNotTouch 1
  touch $enable_net
  lset enable_leaves $index 1 [expr {$pins + 1}]

  set best ""
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {[lsearch -exact $new_registers $other] >= 0 || ![string match SDF* [[$other getMaster] getName]] || \
        [lsearch -exact $chain_heads $other] >= 0} {
      continue
    }
    set scan_net [[$other findITerm SI] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]] > 0} {
      continue
    }
    if {$best eq "" || [distance [location $other] $point] < [distance [location $best] $point]} {
      set best $other
    }
  }
  if {$best eq ""} {
    utl::error FLW 71 "No chain flop on the clock leaf of [$inst getName]"
  }
  set scan_in [$best findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $scan_net
  $scan_in connect [[$inst findITerm QN] getNet]
  touch $scan_net
  lappend chain_heads $best
  puts "  [$inst getName]: clock [$clock_net getName], scan enable [$enable_net getName], ahead of [$best getName]"
}

# Report the chain lengths after the ECO in the stitch step's form, for the scan shift check
foreach inst $new_registers {
  set chain [chain_of $inst]
  dict incr chain_lengths $chain
  puts "  [$inst getName] joins chain $chain"
}
set file [open $out_dir/scan_stitch.log w]
dict for {chain length} $chain_lengths {
  puts $file "Chain $chain on [dict get $chain_clocks $chain]: $length flops"
}
close $file

# Repair slew, load, setup and hold on the new cells and nets alone, with every released cell
# and net held, and give the cells that this adds the ECO's prefix
# The repairs move neighbours to make room for what they add, so every released cell is locked
# from here until the new cells are legal.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
read_constraints $::env(LAYOUT_SHIFT_SDC)
estimate_parasitics -placement
repair_hold
read_constraints
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    $inst rename ${eco_prefix}[$inst getName]
    lappend new_cells $inst
    puts "  repair added [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_wires [$net getName]] && ![dict exists $new_nets [$net getName]]} {
    $net rename ${eco_prefix}[$net getName]
    dict set new_nets [$net getName] $net
  }
}
foreach net [dict values $new_nets] {
  touch $net
}

# Take the fill out around each new cell
set window [expr {round($eco_fill_window * $dbu)}]
set removed_fill {}
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > [$box xMin] - $window && [$fill_box xMin] < [$box xMax] + $window && \
        [$fill_box yMax] > [$box yMin] - $window && [$fill_box yMin] < [$box yMax] + $window} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
}
puts "Took [llength $removed_fill] fill cells out around [llength $new_cells] new cells"

# Legalize the new cells with every other cell still locked, then release them
detailed_placement -max_displacement $eco_max_displacement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  puts [format "  %-44s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

# Fill the rows again where fill was taken out
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
check_supplies

# Route the touched nets again: drop their wires, close the incremental route and route in detail
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Dropped the wires of $rerouted touched nets, [dict size $new_nets] new nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set violations [route_in_detail $out_dir/eco_router.log $reports/eco_route_drc.rpt $route_iterations]
if {$violations eq ""} {
  utl::error FLW 72 "The router reported no count of violations"
}
puts "Violations after detailed routing: $violations"
set moved [moved_cells]
if {[llength $moved] > 0} {
  utl::error FLW 74 "[llength $moved] released cells moved, first [lindex $moved 0]"
}
puts "No released cell moved"
if {$violations > 0} {
  utl::error FLW 73 "$violations routing violations are left (see $reports/eco_route_drc.rpt)"
}
check_placement -verbose
check_supplies
save_step 11_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/11_final.v
set counts [routed_cell_counts]

# List the cells added, removed, resized and moved, and the nets rerouted
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master place orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved "$name $master"
  }
}
set removed {}
dict for {name start} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name [lindex $start 0]"
  }
}
set changed_wires {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend changed_wires $name
  }
}
set summary [open $reports/cells.txt w]
foreach {kind items} [list added $added removed $removed resized $resized moved $moved] {
  set logic [lsearch -all -inline -not -regexp $items {^\S+ (FILLER|DECAP)}]
  puts $summary "${kind}_cells [llength $logic] fill [expr {[llength $items] - [llength $logic]}]"
  puts "Cells $kind: [llength $logic], and [expr {[llength $items] - [llength $logic]}] fill cells"
}
puts $summary "nets_rerouted [llength $changed_wires] new [dict size $new_nets]"
puts "Nets rerouted: [llength $changed_wires] of the released nets, and [dict size $new_nets] new nets"
foreach {kind items} [list added $added removed $removed resized $resized moved $moved] {
  foreach item $items {
    puts $summary "$kind $item"
  }
}
foreach name $changed_wires {
  puts $summary "rerouted $name"
}
close $summary

# Time the ECO'd top on extracted wires in both modes, and the worst paths through the new logic
annotate_routed 11_final
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $electrical
set electrical_misses [regexp -all {VIOLATED} $electrical]
report_figures $reports/eco_final.txt "ECO'd top"
# Clock arrival at each new flop against the spread of the top's own registers
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
    lappend clock_pins [get_full_name $pin]
  }
}
set summary [open $reports/eco_clock.txt w]
foreach corner {SS FF} {
  lassign [arrival_spread $clock_pins $corner] mean least greatest
  puts $summary [format "registers_%s_ps mean %.1f least %.1f greatest %.1f" $corner $mean $least $greatest]
  foreach inst $new_registers {
    set arrival [clock_arrival [$inst getName]/CLK $corner]
    puts $summary [format "new_flop_%s_ps %.1f %s on %s" $corner $arrival [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
    puts [format "Clock of %s at %s: %.1f ps, the top's registers %.1f to %.1f ps" [$inst getName] $corner $arrival $least $greatest]
  }
}

# Compare the clock of the released flops on each leaf that gained or lost a flop
set shift_worst 0.0
foreach name [dict keys $touched] {
  if {![dict exists $leaf_flops $name]} {
    continue
  }
  foreach corner {SS FF} {
    set shifts {}
    foreach pin [dict get $leaf_flops $name] {
      if {[get_pins -quiet $pin] ne ""} {
        lappend shifts [expr {[clock_arrival $pin $corner] - [dict get $released_arrivals $corner $pin]}]
      }
    }
    set low [tcl::mathfunc::min {*}$shifts]
    set high [tcl::mathfunc::max {*}$shifts]
    set shift_worst [expr {max($shift_worst, abs($low), abs($high))}]
    puts $summary [format "leaf_shift_%s_ps %s %.1f %.1f" $corner $name $low $high]
    puts [format "Released flops on %s at %s: clock moved by %.1f to %.1f ps" $name $corner $low $high]
  }
}
puts $summary [format "leaf_shift_worst_ps %.1f" $shift_worst]
close $summary

set changed_pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend changed_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach endpoint $eco_endpoints {
  lappend changed_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"
}
set through [open $reports/eco_paths.txt w]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_constraints $::env(LAYOUT_SHIFT_SDC)
  }
  foreach corner {SS FF} {
    set file $reports/eco_paths_${mode}_$corner.rpt
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable text [list report_checks -corner $corner -path_delay $delay \
        -through [get_pins $changed_pins] -group_path_count 5 -fields {slew cap fanout} -digits 3]
      if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        utl::error FLW 77 "No $kind path through the new logic in $mode at $corner"
      }
      puts $through [format "through_%s_%s_%s_ps %.1f" $kind $mode $corner $slack]
      puts [format "Worst %s path through the new logic, %s at %s: %.1f ps" $kind $mode $corner $slack]
      set out [open $file [expr {$kind eq "setup" ? "w" : "a"}]]
      puts $out $text
      close $out
    }
  }
}
close $through
read_constraints
report_step_timing $reports final
set summary [open $reports/final.txt w]
write_cell_figures $summary $counts
write_slack_figures $summary
puts $summary "router_violations $violations"

# Hold of the chains in shift mode
read_constraints $::env(LAYOUT_SHIFT_SDC)
foreach corner {SS FF} {
  puts $summary [format "shift_hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_shift_hold.rpt
close $summary

# Stop on any pin over its slew, load or fanout limit, which the released top had none of
if {$electrical_misses > 0} {
  utl::error FLW 78 "$electrical_misses pins are over their slew, load or fanout limit"
}
