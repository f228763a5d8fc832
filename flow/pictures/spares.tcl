# Picture of a level with its spare cells highlighted

if {[catch {
  source flow/lib/common.tcl
  source flow/$flow_level/setup.tcl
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

  # Highlight every cell under the spare prefix.
  set spares 0
  foreach inst [[flow_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spares
    }
  }
  if {$spares == 0} {
    error "no cell named ${spare_prefix}*"
  }
  select -type Inst -name ${spare_prefix}* -highlight 0
  add_label -position [list 0 [expr {-$margin}]] -anchor "top left" -color white -size 11 \
    "$::flow_level: $spares spare cells highlighted, commit [flow_env FLOW_PICTURE_COMMIT]"

  # Leave the wiring out, since it would hide the cells.
  save_image -area $area -width $pixels \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [flow_env FLOW_PICTURE]
  puts "wrote [flow_env FLOW_PICTURE] with $spares spare cells highlighted"
} message]} {
  puts stderr "spares picture: $message"
  exit 1
}
exit
