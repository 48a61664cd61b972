# Abstract of a routed partition for the top
source $::env(LAYOUT_FLOW_DIR)/common.tcl

set view_dir $::env(LAYOUT_BLOCK_DIR)/$level
file mkdir $view_dir

# Write the abstract from the routed database
read_db $out_dir/11_final.odb
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# Declare the mirror symmetry, since the top places mirrored copies
set file [open $view_dir/$level.lef]
set text [read $file]
close $file
set file [open $view_dir/$level.lef w]
puts -nonewline $file [string map [list "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
close $file
