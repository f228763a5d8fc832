# Layout picture from a DEF, drawn by OpenROAD

source flow/lib/common.tcl

flow_read_lefs
read_def [flow_env FLOW_PICTURE_DEF]

# Leave the supply nets out, since the grid would hide the cells.
save_image -resolution [flow_env FLOW_PICTURE_RESOLUTION 1.0] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [flow_env FLOW_PICTURE]
puts "wrote [flow_env FLOW_PICTURE]"
