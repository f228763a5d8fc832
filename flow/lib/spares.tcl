# Spare cells

set block [flow_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set first_site [[lindex [$block getRows] 0] getSite]
set site_width [$first_site getWidth]
set row_height [$first_site getHeight]

# Queries run on bins ten sites wide and one row high.
set bin [expr {10 * $site_width}]
set utilization_before [dict get [flow_utilization] utilization]

# Return the signal input pins of a master.
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Return the bin span {i0 i1 j0 j1} of the bins that a box touches.
proc spare_bins_of {x0 y0 x1 y1} {
  global core_x core_y bin row_height
  return [list [expr {($x0 - $core_x) / $bin}] [expr {($x1 - 1 - $core_x) / $bin}] \
    [expr {($y0 - $core_y) / $row_height}] [expr {($y1 - 1 - $core_y) / $row_height}]]
}

# Return the lower left bin of the emptiest window of free bins whose centre
# lies within reach of the point, or an empty list.
proc spare_window {x y columns rows reach} {
  global core_x core_y bin row_height spare_free spare_used
  set centre_i [expr {($x - $core_x) / $bin - $columns / 2}]
  set centre_j [expr {($y - $core_y) / $row_height - $rows / 2}]
  set span_i [expr {$reach / $bin + 1}]
  set span_j [expr {$reach / $row_height + 1}]
  set best {}
  set best_fill 0.0
  for {set dj -$span_j} {$dj <= $span_j} {incr dj} {
    for {set di -$span_i} {$di <= $span_i} {incr di} {
      set i0 [expr {$centre_i + $di}]
      set j0 [expr {$centre_j + $dj}]
      set window_x [expr {$core_x + ($i0 + $columns / 2.0) * $bin}]
      set window_y [expr {$core_y + ($j0 + $rows / 2.0) * $row_height}]
      if {hypot($window_x - $x, $window_y - $y) > $reach} {
        continue
      }
      set fill 0.0
      set free 1
      for {set j $j0} {$j < $j0 + $rows && $free} {incr j} {
        for {set i $i0} {$i < $i0 + $columns} {incr i} {
          if {![info exists spare_free($i,$j)]} {
            set free 0
            break
          }
          set fill [expr {$fill + $spare_used($i,$j)}]
        }
      }
      if {$free && ($best eq "" || $fill < $best_fill)} {
        set best [list $i0 $j0]
        set best_fill $fill
      }
    }
  }
  return $best
}

# Mark the bins that lie wholly on rows.
array unset spare_free
array unset spare_used
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] - $core_y) / $row_height}]
  set first [expr {([$box xMin] - $core_x + $bin - 1) / $bin}]
  set last [expr {([$box xMax] - $core_x) / $bin - 1}]
  for {set i $first} {$i <= $last} {incr i} {
    set spare_free($i,$j) 1
    set spare_used($i,$j) 0.0
  }
}

# Take out the bins under placement blockages, macro keep-outs and fences.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [flow_macro_insts] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach box $blocked {
  lassign [spare_bins_of {*}$box] i0 i1 j0 j1
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i <= $i1} {incr i} {
      unset -nocomplain spare_free($i,$j)
    }
  }
}
array unset spare_rows
array set spare_rows [array get spare_free]

# Keep the rows in front of each SRAM's pin edge free of spares, 40 um deep,
# which takes in the whole read channel of a partition's SRAM pair. The
# read registers and the data-input repeaters stand there, and with a group
# beside those repeaters the partition missed hold into an SRAM data input
# by 0.021 ns at sign-off.
set pin_clearance [flow_dbu 40.0]
foreach macro [flow_macros_of $read_register_macros] {
  set box [$macro getBBox]
  set pin_y {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pin_y [[$iterm getBBox] yMin]
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[tcl::mathfunc::min {*}$pin_y] < $middle} {
    set zone [list [$box xMin] [expr {[$box yMin] - $pin_clearance}] [$box xMax] [$box yMin]]
  } else {
    set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_clearance}]]
  }
  lassign [spare_bins_of {*}$zone] i0 i1 j0 j1
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i <= $i1} {incr i} {
      unset -nocomplain spare_free($i,$j)
    }
  }
}

# Add up the area of the globally placed cells in the bin of each centre.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / $bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $row_height}]
  if {[info exists spare_used($i,$j)]} {
    set spare_used($i,$j) [expr {$spare_used($i,$j) + double([$master getWidth]) * [$master getHeight]}]
  }
}

# List the masters of one group, its tie cells included. Every input is
# tied low but the flops' resets, which are tied high so that each group
# also offers a constant one to an ECO. No tie cell drives more than the
# Liberty fanout limit of 8.
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set padded [flow_padded_masters]
set group_masters {}
set low_loads 0
set high_loads 0
foreach {name count} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_masters $master
    foreach pin [spare_inputs $master] {
      if {$pin in $spare_high_pins} {
        incr high_loads
      } else {
        incr low_loads
      }
    }
  }
}
set low_ties [expr {($low_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set group_masters [concat $group_masters [lrepeat $low_ties $tie_low] [lrepeat $high_ties $tie_high]]

# Size the window of a group: its cells and their padding in four rows,
# with a quarter more room for the legalizer.
set spare_group_rows 4
set group_width 0
set sized {}
foreach master $group_masters {
  set pad [expr {[$master getName] in $padded ? $site_width : 0}]
  incr group_width [expr {[$master getWidth] + 2 * $pad}]
  lappend sized [list [$master getWidth] $pad $master]
}
set sized [lsort -integer -decreasing -index 0 $sized]
set window_columns [expr {int(ceil(1.25 * $group_width / $spare_group_rows / $bin))}]
puts "spare group: [llength $group_masters] cells, $low_loads inputs tied low by $low_ties cells,\
  $high_loads tied high by $high_ties, window of $window_columns x $spare_group_rows bins"

# Lay the grid points: columns evenly across the core, and in each band of
# rows with free bins, rows of points evenly up the band.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, round(double([$core dx]) / [flow_dbu $pitch_x]))}]
set free_rows [lsort -integer -unique [lmap key [array names spare_free] {lindex [split $key ,] 1}]]
set bands {}
set band_first [lindex $free_rows 0]
set band_last $band_first
foreach j [lrange $free_rows 1 end] {
  if {$j != $band_last + 1} {
    lappend bands [list $band_first $band_last]
    set band_first $j
  }
  set band_last $j
}
lappend bands [list $band_first $band_last]
set points {}
set lines {}
foreach band $bands {
  lassign $band j0 j1
  set bottom [expr {$core_y + $j0 * $row_height}]
  set height [expr {($j1 - $j0 + 1) * $row_height}]
  set band_rows [expr {max(1, round(double($height) / [flow_dbu $pitch_y]))}]
  lappend lines [format "band %8.2f to %8.2f um: %d x %d grid points, %.1f x %.1f um apart" \
    [flow_um $bottom] [flow_um [expr {$bottom + $height}]] $columns $band_rows \
    [flow_um [expr {[$core dx] / $columns}]] [flow_um [expr {$height / $band_rows}]]]
  for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$core_x + round(($column + 0.5) * [$core dx] / $columns)}] \
        [expr {$bottom + round(($row + 0.5) * $height / $band_rows)}]]
    }
  }
}

# Place a group at the emptiest free window near each grid point, looking
# further out in steps of 10 um up to half the smaller pitch. A point over a
# macro with no row space within that reach gets no group.
set reach_limit [expr {[flow_dbu [expr {min($pitch_x, $pitch_y)}]] / 2}]
set group 0
set centres {}
set skipped 0
set created {}
lappend lines "" [format "%-10s %-22s %-22s %s" group "place (um)" "grid point (um)" "cell area in window"]
foreach point $points {
  lassign $point x y
  set spot {}
  for {set reach [flow_dbu 15]} {$spot eq "" && $reach <= $reach_limit} {incr reach [flow_dbu 10]} {
    set spot [spare_window $x $y $window_columns $spare_group_rows $reach]
  }
  if {$spot eq ""} {
    lappend lines [format "%-10s %-22s (%7.1f, %7.1f)  no row space within %.0f um" - - \
      [flow_um $x] [flow_um $y] [flow_um $reach_limit]]
    incr skipped
    continue
  }
  incr group
  lassign $spot i0 j0
  set x0 [expr {$core_x + $i0 * $bin}]
  set y0 [expr {$core_y + $j0 * $row_height}]
  set fill 0.0
  for {set j $j0} {$j < $j0 + $spare_group_rows} {incr j} {
    for {set i $i0} {$i < $i0 + $window_columns} {incr i} {
      set fill [expr {$fill + $spare_used($i,$j)}]
      set spare_used($i,$j) [expr {$spare_used($i,$j) + $bin * $row_height}]
    }
  }
  set fill [expr {100.0 * $fill / ($window_columns * $bin * $spare_group_rows * $row_height)}]
  set centre_x [expr {$x0 + $window_columns * $bin / 2}]
  set centre_y [expr {$y0 + $spare_group_rows * $row_height / 2}]
  lappend centres [list $centre_x $centre_y]
  set name [format "%sg%02d" $spare_prefix $group]
  lappend lines [format "%-10s (%7.1f, %7.1f)     (%7.1f, %7.1f)     %.0f%%" $name [flow_um $centre_x] \
    [flow_um $centre_y] [flow_um $x] [flow_um $y] $fill]

  # Create the cells, widest first, each in the row that has most room left.
  set row_used [lrepeat $spare_group_rows 0]
  set counts [dict create]
  set low_pins {}
  set high_pins {}
  set low_cells {}
  set high_cells {}
  foreach item $sized {
    lassign $item width pad master
    set kind [regsub {^sg13g2_} [$master getName] ""]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    set row 0
    for {set r 1} {$r < $spare_group_rows} {incr r} {
      if {[lindex $row_used $r] < [lindex $row_used $row]} {
        set row $r
      }
    }
    $inst setLocation [expr {$x0 + [lindex $row_used $row] + $pad}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lset row_used $row [expr {[lindex $row_used $row] + $width + 2 * $pad}]
    lappend created $inst
    if {$master eq $tie_low} {
      lappend low_cells $inst
    } elseif {$master eq $tie_high} {
      lappend high_cells $inst
    } else {
      foreach pin [spare_inputs $master] {
        if {$pin in $spare_high_pins} {
          lappend high_pins [$inst findITerm $pin]
        } else {
          lappend low_pins [$inst findITerm $pin]
        }
      }
    }
  }

  # Tie the inputs, shared out evenly among the group's tie cells.
  foreach cells [list $low_cells $high_cells] pins [list $low_pins $high_pins] {
    foreach tie $cells share [flow_split_list $pins [llength $cells]] {
      set net [odb::dbNet_create $block [$tie getName]_net]
      foreach mterm [[$tie getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$tie findITerm [$mterm getName]] connect $net
        }
      }
      foreach iterm $share {
        $iterm connect $net
      }
    }
  }
}
if {$group == 0} {
  error "no grid point has row space for a spare group"
}
global_connect

# Hold the combinational spares and the tie cells now. The flops stay free
# until the clock tree is built, because a held flop stops the tree builder.
set held {}
foreach inst $created {
  if {[llength [flow_register_insts_of $inst]] == 0} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# Legalize the groups with their padding and fix them where they stand. The
# timing repair of the later stages places cells again, and it pulled the
# spares, which no timing path holds, into the corners of the die.
detailed_placement
foreach inst $created {
  $inst setPlacementStatus FIRM
}

# Count the spares by master, and measure how far the row area lies from
# the nearest group.
set kinds [dict create]
set area 0.0
foreach inst $created {
  dict incr kinds [[$inst getMaster] getName]
  set area [expr {$area + [flow_um [[$inst getMaster] getWidth]] * [flow_um [[$inst getMaster] getHeight]]}]
}
set farthest {free 0.0 pins 0.0}
set farthest_at {free {0 0} pins {0 0}}
foreach key [array names spare_rows] {
  lassign [split $key ,] i j
  set x [expr {$core_x + ($i + 0.5) * $bin}]
  set y [expr {$core_y + ($j + 0.5) * $row_height}]
  set nearest -1.0
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  set kind [expr {[info exists spare_free($key)] ? "free" : "pins"}]
  if {$nearest > [dict get $farthest $kind]} {
    dict set farthest $kind $nearest
    dict set farthest_at $kind [list $x $y]
  }
}
lappend lines "" "cells by master:"
dict for {name count} $kinds {
  lappend lines [format "  %-24s %5d" $name $count]
}
lappend lines [format "  %-24s %5d in %d groups, %d grid points over macros left out" total [llength $created] \
  $group $skipped]
lappend lines [format "spare cell area %.1f um2, %d cells held at once, %d flops held after the clock tree" $area \
  [llength $held] [expr {[llength $created] - [llength $held]}]]
foreach {kind text} {free "farthest row point from a group centre" pins "farthest in front of SRAM pins"} {
  lassign [dict get $farthest_at $kind] x y
  lappend lines [format "%s: %.1f um, at (%.1f, %.1f)" $text [flow_um [dict get $farthest $kind]] \
    [flow_um $x] [flow_um $y]]
}
lappend lines [format "utilization at global placement: %.1f%% without the spares, %.1f%% with them" \
  $utilization_before [dict get [flow_utilization] utilization]]
flow_report spares.rpt $lines
