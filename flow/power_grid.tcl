# Power grid
source $::env(LAYOUT_FLOW_DIR)/common.tcl
open_step 1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails along the rows and straps up to the pin layer
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach layer $strap_layers width $strap_width pitch $strap_pitch {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}] -extend_to_boundary
}

# Join each layer to the next, with the spaced cuts where the rules ask for them
set stack [concat $rail_layers $strap_layers]
for {set i 0} {$i < [llength $stack] - 1} {incr i} {
  set pair [lrange $stack $i [expr {$i + 1}]]
  set name [join $pair -]
  if {[dict exists $via_cut_pitch $name]} {
    add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $via_cut_pitch $name]
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Drop the top's straps onto the partitions' M5 supply pins. The core straps stop a halo short of
# each partition, as of each SRAM, because an M5 strap that ran up to a partition's edge sat on the
# track of an M5 pin there and left the router no way into it.
if {[llength $block_masters] > 0} {
  define_pdn_grid -name partition -macro -cells $block_masters -halo $macro_halo -voltage_domains CORE
  add_pdn_connect -grid partition -layers {M5 M6}
}

# Build the grid and check that every shape reaches a pin
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_step 2_power_grid
