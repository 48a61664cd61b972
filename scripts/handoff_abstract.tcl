# Abstract of the top for the hand-off
source $::env(LAYOUT_FLOW_DIR)/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set lef $handoff_dir/$level.lef
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set supply_nets {VDD VSS}

read_db $out_dir/11_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Stop where a signal is routed on a supply layer, since the abstract leaves those layers open
set file [open $out_dir/11_final.def]
set def [read $file]
close $file
if {![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $def -> nets]} {
  utl::error FLW 101 "No NETS section in $out_dir/11_final.def"
}
set supply_routes [regexp -all "(?:ROUTED|NEW|FIXED|COVER)\\s+(?:[join $supply_layers |])\\s" $nets]
if {$supply_routes > 0} {
  utl::error FLW 102 "$supply_routes signal routes lie on [join $supply_layers { and }]"
}
unset def nets
puts "No signal is routed on [join $supply_layers { or }]"

# Write the abstract, each used layer blocked over the die
set raw $work_dir/$level.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file

# Draw each supply pin from the straps of its net on the supply layers alone. The command gives
# the M9 straps and the ends of lower straps at the die edge, and leaves out M8.
proc supply_pin {net_name use} {
  global block dbu supply_layers die_x die_y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 103 "No net $net_name in the database"
  }
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend rects $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {([$box xMin] - $die_x) / double($dbu)}] [expr {([$box yMin] - $die_y) / double($dbu)}] \
          [expr {([$box xMax] - $die_x) / double($dbu)}] [expr {([$box yMax] - $die_y) / double($dbu)}]]
      }
    }
  }
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer $supply_layers {
    if {![dict exists $rects $layer]} {
      utl::error FLW 104 "$net_name has no strap on $layer"
    }
    lappend lines "      LAYER $layer ;" {*}[dict get $rects $layer]
    puts "$net_name: [llength [dict get $rects $layer]] straps on $layer"
  }
  lappend lines "    END" "  END $net_name"
  return [join $lines \n]
}

foreach {net_name use} {VDD POWER VSS GROUND} {
  if {![regexp -indices "\n  PIN $net_name\n.*?\n  END $net_name\n" $text span]} {
    utl::error FLW 105 "The abstract has no pin $net_name"
  }
  lassign $span first last
  set text [string replace $text [expr {$first + 1}] [expr {$last - 1}] [supply_pin $net_name $use]]
}

# Keep the obstructions of the layers below the supply layers, clipped to the outline. The
# command reaches 23 nm past the die edge, which would block the neighbours' wires.
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  utl::error FLW 106 "The abstract has no obstructions"
}
lassign $span first last
set obstructions {}
set layer ""
foreach line [split [string range $text $first $last] \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer ni $supply_layers} {
      lappend obstructions "    LAYER $layer ;"
    }
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$layer ni $supply_layers} {
      lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
        [expr {min($x1, $die_width)}] [expr {min($y1, $die_height)}]]
    }
  }
}
set text [string replace $text [expr {$first + 1}] [expr {$last - 1}] [join [list "  OBS" {*}$obstructions "  END"] \n]]

set file [open $lef w]
puts -nonewline $file $text
close $file

# Check the abstract: every signal port as a pin, both supplies on M8 and M9 only, and
# obstructions on M1 to M7 and on no supply layer
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [string first "\n  PIN [$bterm getName]\n" $text] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 107 "[llength $missing] ports have no pin in the abstract, first [lindex $missing 0]"
}
foreach net_name $supply_nets {
  regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $text -> pin
  set layers [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $pin] {set name}]]
  if {$layers ne [lsort $supply_layers]} {
    utl::error FLW 108 "$net_name is drawn on $layers"
  }
}
regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstruction_text
set blocked [lmap {match name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obstruction_text] {set name}]
foreach layer $obstruction_layers {
  if {$layer ni $blocked} {
    utl::error FLW 109 "The abstract has no obstruction on $layer"
  }
}
foreach layer $supply_layers {
  if {$layer in $blocked} {
    utl::error FLW 110 "The abstract blocks $layer"
  }
}

# Read it back as a library
read_lef -library $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  utl::error FLW 111 "$lef holds no macro $level"
}
puts [format "Wrote %s: %d pins, %.3f x %.3f um, obstructions on %s" $lef [llength [$master getMTerms]] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [join $blocked { }]]
