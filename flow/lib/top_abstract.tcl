# LEF abstract of the final top level

source flow/lib/common.tcl
source flow/lib/layers.tcl

flow_step "reading the final top level"
read_db $flow_build/final.odb

flow_step "writing the abstract"
set lef $flow_build/$flow_level.lef
write_abstract_lef -bloat_occupied_layers $lef

# Open the reserved TopMetal1 tracks to chip routing. The blanket obstruction
# of TopMetal1 is replaced by strips that leave a corridor of one wire and
# its spacing on each side around every reserved track.
set block [flow_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set half_corridor [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set period [flow_dbu $tm1_reserved_period]
set strips {}
set left [$die xMin]
for {set track [expr {[$die xMin] + [flow_dbu $tm1_offset]}]} {$track < [$die xMax]} {incr track $period} {
  if {$track - $half_corridor > $left} {
    lappend strips [list $left [expr {$track - $half_corridor}]]
  }
  set left [expr {$track + $half_corridor}]
}
if {$left < [$die xMax]} {
  lappend strips [list $left [$die xMax]]
}

# Return whether a box of TopMetal1 metal reaches into a corridor.
proc in_corridor {x0 x1} {
  set first [expr {[$::die xMin] + [flow_dbu $::tm1_offset]}]
  set index [expr {max(0, ($x0 - $::half_corridor - $first) / $::period)}]
  for {set track [expr {$first + $index * $::period}]} {$track - $::half_corridor < $x1} {incr track $::period} {
    if {$x0 < $track + $::half_corridor && $x1 > $track - $::half_corridor} {
      return 1
    }
  }
  return 0
}

# Return whether a via has metal on TopMetal1.
proc via_on_layer {via} {
  return [expr {$via ne "NULL" && $via ne "" && ([$via getTopLayer] eq $::layer || [$via getBottomLayer] eq $::layer)}]
}

# Keep blocked every shape of the top's own wiring that enters a corridor, so
# that the abstract never shows a track free where metal lies. A via counts
# with its whole outline. The partitions' shapes are held to the corridors by
# the rule-compliance report.
set kept {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        set on_layer [via_on_layer $via]
      } else {
        set on_layer [expr {[$shape getTechLayer] eq $layer}]
      }
      if {$on_layer} {
        lappend kept [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        set on_layer [via_on_layer $via]
      } else {
        set on_layer [expr {[$box getTechLayer] eq $layer}]
      }
      if {$on_layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Find the shapes in the corridors
set intruding {}
foreach box $kept {
  if {[in_corridor [lindex $box 0] [lindex $box 2]]} {
    lappend intruding $box
  }
}

# Write the strips and the kept shapes as the layer's obstruction
set rects "\n    LAYER TopMetal1 ;"
foreach strip $strips {
  lassign $strip x0 x1
  append rects [format "\n     RECT  %.3f %.3f %.3f %.3f ;" [flow_um [expr {$x0 - [$die xMin]}]] 0.0 \
                  [flow_um [expr {$x1 - [$die xMin]}]] [flow_um [$die dy]]]
}
foreach box $intruding {
  lassign $box x0 y0 x1 y1
  append rects [format "\n     RECT  %.3f %.3f %.3f %.3f ;" [flow_um [expr {$x0 - [$die xMin]}]] \
                  [flow_um [expr {$y0 - [$die yMin]}]] [flow_um [expr {$x1 - [$die xMin]}]] \
                  [flow_um [expr {$y1 - [$die yMin]}]]]
}

# Replace the blanket obstruction
set in [open $lef]
set text [read $in]
close $in
set layer_block {\n    LAYER TopMetal1 ;\n     RECT  [^\n]* ;}
if {[regsub $layer_block $text [string map {\\ \\\\ & \\&} $rects] text] != 1} {
  error "no TopMetal1 obstruction found in $lef"
}
set out [open $lef w]
puts -nonewline $out $text
close $out
puts "wrote $lef with [llength $strips] TopMetal1 strips between the reserved tracks"
puts "TopMetal1 shapes of the top's wiring: [llength $kept], [llength $intruding] of them kept blocked in the corridors"
