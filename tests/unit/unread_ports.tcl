# Partition outputs that the top leaves unread
package require json

lassign $argv netlist top checks
set design [json::json2dict [read [open $netlist]]]
set module [dict get $design modules $top]
set cells [dict get $module cells]
set status 0

# Collect every bit that a cell input or a top output reads
set readers [dict create]
dict for {name cell} $cells {
  if {![dict exists $cell port_directions]} {
    puts "FAIL cell $name has no port directions"
    set status 1
    continue
  }
  dict for {port bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $port] eq "output"} {
      continue
    }
    foreach bit $bits {
      dict lappend readers $bit "$name.$port"
    }
  }
}
dict for {port info} [dict get $module ports] {
  if {[dict get $info direction] ne "input"} {
    foreach bit [dict get $info bits] {
      dict lappend readers $bit "output $port"
    }
  }
}

# Check each partition output in the list on every instance of its partition
foreach check $checks {
  lassign [split $check .] type port
  set instances 0
  dict for {name cell} $cells {
    if {[dict get $cell type] ne $type} {
      continue
    }
    incr instances
    if {![dict exists $cell connections $port] || [dict get $cell port_directions $port] ne "output"} {
      puts "FAIL $name has no output $port"
      set status 1
      continue
    }
    set bits [dict get $cell connections $port]
    set read {}
    foreach bit $bits {
      if {[dict exists $readers $bit]} {
        lappend read {*}[dict get $readers $bit]
      }
    }
    if {[llength $read] > 0} {
      puts "FAIL $name.$port ([llength $bits] bits) is read by [lsort -unique $read]"
      set status 1
    } else {
      puts "PASS $name.$port ([llength $bits] bits) has no load in $top"
    }
  }
  if {$instances == 0} {
    puts "FAIL no instance of $type in $top"
    set status 1
  }
}
exit $status
