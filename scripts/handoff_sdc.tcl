# Constraints of one level and mode for the hand-off
source $::env(LAYOUT_FLOW_DIR)/common.tcl

set step $::env(HANDOFF_SDC_STEP)
set source_sdc $::env(HANDOFF_SDC)
set resolved_sdc $::env(HANDOFF_RESOLVED_SDC)
set written_sdc $::env(HANDOFF_WRITTEN_SDC)

# Open the final database at SS and FF on the extracted wires, with the tree built, as
# sign-off reads it
read_corner_libraries
read_db $out_dir/11_final.odb
source $platform/setRC.tcl
read_spef $out_dir/11_final.spef
set ::clock_tree_built 1

# Read the resolved constraints and write them as the timer holds them
if {$step eq "check"} {
  read_sdc $resolved_sdc
  write_sdc $written_sdc
  puts "Read $resolved_sdc alone and wrote $written_sdc"
  exit
}

read_sdc $source_sdc
write_sdc $written_sdc

# Copy the constraints with each sourced file written in, the budget helper left out and each
# clock's reference register named
set file [open $source_sdc]
set source_lines [split [string trimright [read $file] \n] \n]
close $file
set lines [list [lindex $source_lines 0] \
  "# Resolved by scripts/handoff_sdc.tcl from constraints/[file tail $source_sdc] on the final layout of $level"]
foreach line [lrange $source_lines 1 end] {
  if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
    set file [open [file join [file dirname $source_sdc] $name]]
    set included [split [string trimright [read $file] \n] \n]
    close $file
    # Leave out the sourced file's title, since the line above names the group
    lappend lines {*}[lrange $included [expr {[string match "#*" [lindex $included 0]] ? 2 : 0}] end]
    puts "Wrote in $name"
  } elseif {[regexp {^\s*source /opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock]} {
    set arrival [at_mean_arrival $clock]
    if {[llength $arrival] != 4} {
      utl::error FLW 132 "No reference register of $clock on the final layout"
    }
    set reference [get_full_name [lindex $arrival end]]
    if {[llength [get_pins -quiet $reference]] != 1} {
      utl::error FLW 130 "The reference register $reference of $clock is not found by its name"
    }
    if {![regexp {^(#.*)?$} [lindex $lines end]]} {
      lappend lines ""
    }
    lappend lines "# Count $clock budgets from its register nearest the mean arrival at SS and FF once the tree is built" \
      "set $variable \[list -clock $clock\]" \
      "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {" \
      "  lappend $variable -reference_pin \[get_pins {$reference}\]" \
      "}"
    puts "Reference register of $clock: $reference"
  } elseif {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival} $line]} {
    utl::error FLW 131 "Line left unresolved in $source_sdc: $line"
  } else {
    lappend lines $line
  }
}
set file [open $resolved_sdc w]
puts $file [join $lines \n]
close $file
puts "Wrote $resolved_sdc"
