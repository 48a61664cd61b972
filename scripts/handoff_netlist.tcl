# Hierarchical netlist of the block for the hand-off
source $::env(LAYOUT_FLOW_DIR)/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set netlist $handoff_dir/$level.hier.v
set parts [concat $level $block_masters]

# Join the top's final netlist and each partition's, and stop on a module defined twice
set modules {}
set text "// Hierarchical netlist of $level, joined by scripts/handoff_netlist.tcl from the final netlists of [join $parts {, }]\n"
foreach part $parts {
  set file [open $handoff_dir/$part.v]
  set part_text [read $file]
  close $file
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\S+)\s*\(} $part_text] {
    if {[dict exists $modules $name]} {
      utl::error FLW 140 "Module $name is defined in both $part.v and [dict get $modules $name].v"
    }
    dict set modules $name $part
  }
  append text "\n// Final netlist of $part\n" $part_text
}
set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "Modules: [join [dict keys $modules] {, }]"

# Link it with the cell views and the SRAMs of every level alone, so that every partition must
# come from the netlist
set srams {}
foreach part $parts {
  set settings [interp create]
  $settings eval [list source $flow_dir/$part.cfg]
  lappend srams {*}[$settings eval {set sram_masters}]
  interp delete $settings
}
foreach file [library_files SS] {
  if {[file tail [file dirname $file]] ni $block_masters && [file rootname [file tail $file]] ni $srams} {
    read_liberty $file
  }
}
foreach sram [lsort -unique $srams] {
  read_liberty $platform/lib/NLDM/$sram.lib
}
set log $::env(HANDOFF_WORK)/$level.hier.link.log
log_begin $log
read_verilog $netlist
link_design $level
log_end
set file [open $log]
set empty [regexp -all -line {is neither a module nor a library cell} [read $file]]
close $file
if {$empty > 0} {
  utl::error FLW 143 "$empty masters are neither a module nor a library cell (see $log)"
}
foreach partition $block_masters {
  set instances [get_cells -filter "ref_name == $partition" *]
  if {[llength $instances] == 0} {
    utl::error FLW 141 "No instance of $partition in $level"
  }
  foreach inst $instances {
    set leaves [llength [get_cells -quiet [get_full_name $inst]/*]]
    if {$leaves == 0} {
      utl::error FLW 142 "[get_full_name $inst] links to no cells of $partition"
    }
    puts "[get_full_name $inst]: $partition with $leaves cells"
  }
}
puts "Wrote $netlist: [llength [get_cells -hierarchical *]] instances in all"
