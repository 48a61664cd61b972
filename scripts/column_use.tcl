# Top cells in the middle column
source $::env(LAYOUT_FLOW_DIR)/common.tcl

read_physical
read_def $out_dir/11_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_of {rect} {
  global dbu
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($dbu)}}]
}

proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame left bottom right top
  return [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

# Area of the union of boxes inside a frame, on the grid of their edges, so that halos
# that overlap are counted once
proc union_area {boxes frame} {
  set clipped {}
  lassign $frame left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box $boxes {
    set box [clip $box $frame]
    if {[box_area $box] > 0} {
      lappend clipped $box
      lassign $box x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2}]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
          break
        }
      }
    }
  }
  return $area
}

# Find the partitions, the SRAMs and the top's own cells
set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]
set macros {}
set west {}
set east {}
set centre {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_of [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros $box
    if {[$master getName] ni $block_masters} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < $centre_x && $x1 > $centre_x && $y0 < $centre_y && $y1 > $centre_y} {
      lappend centre [$inst getName]
    } elseif {$x1 <= $centre_x} {
      lappend west $x1
    } else {
      lappend east $x0
    }
  } elseif {![matches_any [$master getName] {TAPCELL* FILLER* DECAP*}]} {
    lappend cells $box
  }
}
if {[llength $centre] != 1 || [llength $west] != 2 || [llength $east] != 2} {
  utl::error FLW 40 "Expected one partition under the die centre and two on each side, found [llength $centre], [llength $west] west and [llength $east] east"
}
if {[llength $cells] == 0} {
  utl::error FLW 41 "The top has no cells of its own"
}

# Bound the column by the inner edges of the segments, over the whole die height
set column [list [tcl::mathfunc::max {*}$west] $die_bottom [tcl::mathfunc::min {*}$east] $die_top]
puts [format "Middle column between the segments: x %.3f to %.3f um, around %s" [lindex $column 0] [lindex $column 2] [lindex $centre 0]]
puts [format "Macros (partitions and SRAMs): %d, each with a %.1f um halo" [llength $macros] $macro_halo]

# Sum the outline, the macros with their halos, rows and cells in the column and the die
set halos [lmap box $macros {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
foreach frame_name {column die} {
  set frame [set $frame_name]
  set outline [box_area $frame]
  set blocked [union_area $halos $frame]
  set free [expr {$outline - $blocked}]
  set row_area [union_area $rows $frame]
  set cell_area 0.0
  set count 0
  foreach box $cells {
    set inside [box_area [clip $box $frame]]
    if {$inside > 0} {
      set cell_area [expr {$cell_area + $inside}]
      incr count
    }
  }
  dict set figures $frame_name [list $outline $blocked $free $row_area $count $cell_area]
}

# Print the figures
puts ""
puts [format "%-36s %12s %12s" "Top level, final DEF" "Column" "Die"]
set labels {
  "Outline (um2)" "Macros with halos (um2)" "Free area (um2)" "Row area (um2)"
  "Top cells" "Top cell area (um2)"
}
foreach label $labels index {0 1 2 3 4 5} {
  set format [expr {$index == 4 ? "%-36s %12d %12d" : "%-36s %12.1f %12.1f"}]
  puts [format $format $label [lindex [dict get $figures column] $index] [lindex [dict get $figures die] $index]]
}
foreach label {"Top cell area / free area" "Top cell area / row area"} index {2 3} {
  set shares {}
  foreach frame_name {column die} {
    set values [dict get $figures $frame_name]
    lappend shares [format "%.1f%%" [expr {100.0 * [lindex $values 5] / [lindex $values $index]}]]
  }
  puts [format "%-36s %12s %12s" $label {*}$shares]
}
set outside [expr {[lindex [dict get $figures die] 4] - [lindex [dict get $figures column] 4]}]
puts [format "Top cells outside the column: %d" $outside]
