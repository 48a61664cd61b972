# Manifest of the hand-off

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set layout_root $::env(LAYOUT_ROOT)
set block_dir $::env(BLOCK_DIR)
set files $::env(HANDOFF_FILES)
set top $::env(HANDOFF_TOP)
set partitions $::env(HANDOFF_PARTITIONS)
set levels [concat $partitions $top]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc digest {path} {
  return [string range [lindex [exec sha256sum $path] 0] 0 15]
}

# Stop on a file in the folder that the manifest would not list
set stray {}
foreach path [glob -nocomplain -directory $handoff_dir *] {
  set name [file tail $path]
  if {$name ni $files && $name ne "MANIFEST.txt"} {
    lappend stray $name
  }
}
if {[llength $stray] > 0} {
  fail "Files in $handoff_dir that no rule writes: [join $stray {, }]; remove them"
}

# Checkout that writes the hand-off
set commit [exec git rev-parse --short=12 HEAD]
set changes [expr {[exec git status --porcelain --untracked-files=no] ne "" ? ", with local changes" : ""}]

# SRAMs left empty in each level's layout, from its stream log
set empty {}
foreach level $levels {
  set names [regexp -all -inline -line {^Left empty: (\S+)$} [read_text $layout_root/$level/stream.log]]
  dict set empty $level [lmap {match name} $names {set name}]
}

# Ports of each level whose timing arcs pass an SRAM or a partition
set cones {}
foreach level $levels {
  set text [read_text $work_dir/$level.cones.txt]
  foreach kind {ports sram partition} {
    if {![regexp -line "^count $kind (\\d+)$" $text -> count]} {
      fail "No count of $kind in $work_dir/$level.cones.txt"
    }
    dict set cones $level $kind $count
  }
}

proc view_estimate {level} {
  global cones
  set sram [dict get $cones $level sram]
  set partition [dict get $cones $level partition]
  if {$sram > 0} {
    return "yes: the arcs of $sram ports pass an SRAM, whose Liberty is a typical view only"
  }
  set note "no: no port arc passes an SRAM"
  if {$partition > 0} {
    append note " ($partition ports pass a partition's own view)"
  }
  return $note
}

# Source and estimate of each file, and the databases that it comes from
set entries {}
set databases {}
foreach name $files {
  set estimate no
  set from $levels
  if {[regexp {^(\w+)\.gds$} $name -> level]} {
    set source "$layout_root/$level/11_final.gds, streamed from 11_final.def"
    set from $level
    if {[llength [dict get $empty $level]] > 0} {
      set estimate "yes: the SRAMs ([join [dict get $empty $level] {, }]) are empty cells, since the kit has no layout for them"
    }
  } elseif {[regexp {^(\w+)\.hier\.v$} $name -> level]} {
    set source [join [lmap level $levels {string cat $level.v}] " + "]
  } elseif {[regexp {^(\w+)\.v$} $name -> level]} {
    set source "$layout_root/$level/11_final.v"
    set from $level
  } elseif {[regexp {^(\w+)\.spef$} $name -> level]} {
    set source "$layout_root/$level/11_final.spef, the flow's extraction (one rule set, read at every corner)"
    set from $level
  } elseif {[regexp {^(\w+)\.(\w+)\.sdc$} $name -> level mode]} {
    set source "constraints/$level.$mode.sdc, on the final layout"
    set from $level
  } elseif {[regexp {^(\w+)\.lef$} $name -> level]} {
    set source "$layout_root/$level/11_final.odb"
    set from $level
  } elseif {[regexp {^(\w+)_(SS|TT|FF)\.lib$} $name -> level corner]} {
    if {$level in $partitions} {
      set source "$block_dir/$level/${level}_$corner.lib"
      set from $level
    } else {
      set source "$layout_root/$level/11_final.odb and 11_final.spef, with the partitions' $corner views"
    }
    set estimate [view_estimate $level]
  } elseif {$name eq "liberty_vs_flat.txt"} {
    set source "${top}_SS.lib, ${top}_FF.lib and the flat views of every level"
    if {[regexp -line {\s+yes$} [read_text $handoff_dir/$name]]} {
      set estimate "yes: some rows rest on an SRAM's typical view (see the table)"
    }
  } else {
    fail "No source is known for $name"
  }
  foreach level $from {
    lappend databases $layout_root/$level/11_final.odb
  }
  lappend entries [list $name [file size $handoff_dir/$name] [digest $handoff_dir/$name] $source \
    [join $from ", "] $estimate]
}

# Write the manifest
set manifest [open $handoff_dir/MANIFEST.txt w]
puts $manifest "Hand-off of $top"
puts $manifest ""
puts $manifest "Written by scripts/handoff_manifest.tcl (make handoff) in the checkout of commit $commit$changes."
puts $manifest "Each file is named with its size, the first 16 digits of its SHA-256, its source and whether it"
puts $manifest "is an estimate. Views and figures that rest on the SRAMs' abstracts or on their Liberty, which is"
puts $manifest "a typical view only, are estimates."
puts $manifest ""
puts $manifest "The timing views hold the specification's 5% derates in their setup and hold arcs, but not in"
puts $manifest "their clock-to-output arcs. Time them with the derates on cell delays alone, as the top times its"
puts $manifest "partitions' views (liberty_vs_flat.txt). The SPEF files come from the kit's single set of"
puts $manifest "extraction rules, which the flow and sign-off read at SS, TT and FF alike."
puts $manifest ""
puts $manifest "Source databases"
puts $manifest ""
foreach database [lsort -unique $databases] {
  puts $manifest [format "  %-45s  %s  %s" $database [digest $database] \
    [clock format [file mtime $database] -format "%Y-%m-%d %H:%M" -gmt 1]]
}
puts $manifest ""
puts $manifest "Files"
foreach entry $entries {
  lassign $entry name size sum source from estimate
  puts $manifest ""
  puts $manifest [format "  %-28s %11d bytes  %s" $name $size $sum]
  puts $manifest "      source: $source"
  puts $manifest "      final databases of: $from"
  puts $manifest "      estimate: $estimate"
}
close $manifest
puts "Wrote $handoff_dir/MANIFEST.txt, [llength $entries] files"
