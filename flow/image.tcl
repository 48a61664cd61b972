# Layout picture of a final level
source $::env(LAYOUT_FLOW_DIR)/common.tcl

read_physical
read_def $out_dir/11_final.def

# Show cells, macros and pins, without the supply grid and wires. Keep the detailed view on,
# because the viewer otherwise drops every instance under a pixel high, and at the top's
# 0.5 um a pixel that is every standard cell (0.27 um).
save_image -resolution $image_resolution \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_IMAGE)
