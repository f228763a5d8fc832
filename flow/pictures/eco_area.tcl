# Picture of the area that the ECO touched, with its new cells highlighted

if {[catch {
  source flow/lib/common.tcl
  if {[flow_env FLOW_PICTURE_COMMIT] eq ""} {
    error "no commit to stamp"
  }
  flow_read_lefs
  read_def [flow_env FLOW_PICTURE_DEF]
  set block [flow_block]

  # Frame the new cells, as the ECO stage lists them, with a margin.
  set in [open [flow_env FLOW_PICTURE_CELLS]]
  set names {}
  while {[gets $in line] >= 0} {
    if {[llength $line] > 0} {
      lappend names [lindex [split [string trim $line] " "] 0]
    }
  }
  close $in
  if {[llength $names] == 0} {
    error "no new cell listed"
  }
  # Frame the middle 90% of them in each direction, so that the few repair
  # buffers near the register file don't widen the picture to the die.
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the DEF"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    select -type Inst -name $name -highlight 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  set x0 [lindex $xs $low]
  set x1 [lindex $xs $high]
  set y0 [lindex $ys $low]
  set y1 [lindex $ys $high]
  set margin [flow_dbu 20]
  set area [list [flow_um [expr {$x0 - $margin}]] [flow_um [expr {$y0 - 2 * $margin}]] \
    [flow_um [expr {$x1 + $margin}]] [flow_um [expr {$y1 + $margin}]]]
  add_label -position [list [flow_um [expr {$x0 - $margin / 2}]] [flow_um [expr {$y0 - $margin / 2}]]] \
    -anchor "top left" -color white -size 11 \
    "berm_txa release 1.1 ECO: middle 90% of [llength $names] new cells, highlighted, commit [flow_env FLOW_PICTURE_COMMIT]"
  save_image -area $area -width [flow_env FLOW_PICTURE_WIDTH 800] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [flow_env FLOW_PICTURE]
  puts "wrote [flow_env FLOW_PICTURE]"
} message]} {
  puts stderr "ECO picture: $message"
  exit 1
}
exit
