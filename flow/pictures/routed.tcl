# Routed picture of a level, stamped with its commit

# The GUI stays open after an error, and make would then wait for ever, so
# every error ends the session.
if {[catch {
  source flow/lib/common.tcl
  if {[flow_env FLOW_PICTURE_COMMIT] eq ""} {
    error "no commit to stamp"
  }
  flow_read_lefs
  read_def [flow_env FLOW_PICTURE_DEF]

  # Frame the die with a strip below it for the stamp.
  set die [[flow_block] getDieArea]
  set width [flow_um [$die dx]]
  set height [flow_um [$die dy]]
  set pixels [flow_env FLOW_PICTURE_WIDTH 800]
  set margin [expr {0.02 * $width}]
  set strip [expr {24.0 * $width / $pixels}]
  set area [list [expr {-$margin}] [expr {-$margin - $strip}] [expr {$width + $margin}] [expr {$height + $margin}]]
  add_label -position [list 0 [expr {-$margin}]] -anchor "top left" -color white -size 11 \
    "$::flow_level routed, commit [flow_env FLOW_PICTURE_COMMIT]"

  # Leave the supply nets out, since the grid would hide the cells.
  save_image -area $area -width $pixels \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [flow_env FLOW_PICTURE]
  puts "wrote [flow_env FLOW_PICTURE]"
} message]} {
  puts stderr "routed picture: $message"
  exit 1
}
exit
