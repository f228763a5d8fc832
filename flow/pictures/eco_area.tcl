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
      lappend names [lindex $line 0]
    }
  }
  close $in
  if {[llength $names] == 0} {
    error "no new cell listed"
  }
  set x0 ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the DEF"
    }
    set box [$inst getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$x0 eq "" || ![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
    if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
    select -type Inst -name $name -highlight 0
  }
  set margin [flow_dbu 20]
  set area [list [flow_um [expr {$x0 - $margin}]] [flow_um [expr {$y0 - 2 * $margin}]] \
    [flow_um [expr {$x1 + $margin}]] [flow_um [expr {$y1 + $margin}]]]
  add_label -position [list [flow_um [expr {$x0 - $margin / 2}]] [flow_um [expr {$y0 - $margin / 2}]]] \
    -anchor "top left" -color white -size 11 \
    "berm_txa release 1.1 ECO: [llength $names] new cells highlighted, commit [flow_env FLOW_PICTURE_COMMIT]"
  clear_selection
  save_image -area $area -width [flow_env FLOW_PICTURE_WIDTH 800] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [flow_env FLOW_PICTURE]
  puts "wrote [flow_env FLOW_PICTURE]"
} message]} {
  puts stderr "ECO picture: $message"
  exit 1
}
exit
