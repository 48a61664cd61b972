# Macros in the port cones of one level
source $::env(LAYOUT_FLOW_DIR)/common.tcl

# Find the ports whose timing arcs pass an SRAM, whose Liberty is a typical view only, or a
# partition, which is timed by its own view
read_libraries SS
read_db $out_dir/11_final.odb
read_sdc $::env(LAYOUT_SDC)

proc macro_kind {pin} {
  global sram_masters block_masters
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $sram_masters} {
    return sram
  }
  if {$master in $block_masters} {
    return partition
  }
  return ""
}

set report [open $::env(HANDOFF_WORK)/$level.cones.txt w]
set counts [dict create ports 0 sram 0 partition 0]
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach port $ports {
    set name [get_full_name $port]
    if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    dict incr counts ports
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set kinds {}
    foreach pin $pins {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set kind [macro_kind $pin]
      if {$kind ne "" && $kind ni $kinds} {
        lappend kinds $kind
        puts $report "$kind $name [get_full_name $pin]"
      }
    }
    foreach kind $kinds {
      dict incr counts $kind
    }
  }
}
dict for {key count} $counts {
  puts $report "count $key $count"
}
close $report
puts "$level: [dict get $counts ports] ports, [dict get $counts sram] reach an SRAM, [dict get $counts partition] a partition"
