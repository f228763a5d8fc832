# Top level: core_clk trunk

set block [flow_block]
set flow_trunk_insts {}
set flow_trunk_nets {}
set row_height 3.78

# Find the partitions from west to east, the bands and the middle channel.
set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [flow_macros_of $partition_cell]]
set partition_bottom [flow_um [[[lindex $partitions 0] getBBox] yMin]]
set partition_top [flow_um [[[lindex $partitions 0] getBBox] yMax]]
set middle [expr {[llength $partitions] / 2}]
set channel_west [flow_um [[[lindex $partitions [expr {$middle - 1}]] getBBox] xMax]]
set channel_east [flow_um [[[lindex $partitions $middle] getBBox] xMin]]
set channel_x [expr {($channel_west + $channel_east) / 2}]
set north_mouth_y [expr {$partition_top + $macro_halo_y + $row_height}]
set south_edge_y [expr {$partition_bottom - $macro_halo_y - 2 * $row_height}]
puts [format "middle channel %.2f to %.2f um, crossing from y %.2f to %.2f um" \
  $channel_west $channel_east $north_mouth_y $south_edge_y]

# Move the clock gates whose registers spread along a band, such as the
# basis generator's output gate, whose registers feed all four partitions,
# to the middle of their registers.
set copies [flow_split_clock_gates sg13g2_slgcp_1 $clock_gate_reach]
puts "clock gates moved to their registers: [llength $flow_gate_copies], copies: $copies"

# Sort the loads of the clock port: partition clock pins, and the top's own
# sinks north and south of the partition row.
set port [$block findBTerm core_clk]
set port_x [lindex [flow_pin_place [lindex [[$port getNet] getITerms] 0]] 0]
set port_x [flow_um [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
set partition_pins {}
set north_sinks {}
set south_sinks {}
foreach iterm [[$port getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq $partition_cell} {
    lappend partition_pins $iterm
  } elseif {[lindex [flow_pin_place $iterm] 1] > $partition_top} {
    lappend north_sinks $iterm
  } else {
    lappend south_sinks $iterm
  }
}
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [flow_pin_place $a] 0] < [lindex [flow_pin_place $b] 0] ? -1 : 1}
}}} $partition_pins]
puts "core_clk loads: [llength $partition_pins] partition pins, [llength $north_sinks] sinks north,\
  [llength $south_sinks] south"

# Root buffer below the port, feeding the north band's tree and the crossing.
set root_y [expr {$north_mouth_y + $clock_root_drop}]
flow_trunk_buffer core_clk_root $clock_trunk_cell $port_x $root_y [concat $north_sinks $south_sinks $partition_pins]
set north_tap [flow_trunk_buffer core_clk_north $clock_tap_cell $port_x [expr {$root_y - $row_height}] $north_sinks]

# The crossing: the strongest buffer at the channel's mouth in the N band
# drives one run down the middle channel, which holds no rows, to a receiver
# at the edge of the S band. The run gets the double-width rule.
flow_trunk_buffer core_clk_crossing_driver $clock_crossing_cell $channel_x $north_mouth_y \
  [concat $south_sinks $partition_pins]
flow_trunk_buffer core_clk_crossing_receiver $clock_crossing_cell $channel_x $south_edge_y \
  [concat $south_sinks $partition_pins]
set crossing_net [[[lindex $flow_trunk_insts end] findITerm A] getNet]
$crossing_net rename core_clk_crossing
set south_tap [flow_trunk_buffer core_clk_south $clock_tap_cell $channel_x [expr {$south_edge_y - $row_height}] \
  $south_sinks]

# Matched distribution to the partitions, behind a tap of its own so that
# their latency can be balanced against the bands' trees. It runs some rows
# below the S band's top edge: along the edge its wide Metal5 wires took the
# places where signals over the partitions drop from TopMetal1, and the
# router left shorts there.
set distribution_y [expr {$south_edge_y - $clock_distribution_drop}]
set partition_tap [flow_trunk_buffer core_clk_partitions $clock_tap_cell $channel_x $distribution_y $partition_pins]
flow_trunk_h core_clk $clock_trunk_cell $channel_x $distribution_y $clock_repeater_spacing $partition_pins \
  [lmap iterm $partition_pins {[$iterm getInst] getName}]

# Each band is cut into regions along x, and each region gets a driver at
# its middle on which the tree builder grows one tree. Trees across a whole
# band ran 15 to 20 cells deep and their register latencies spread 0.40 ns
# once routed. The N band has four regions, one over each partition, whose
# drivers its tap reaches by a matched distribution along the middle of the
# band. The S band has three, which end at the channels beside u_order1 and
# u_order7: the received buffer's SRAMs at each end, and the rest of the
# band's logic in the middle, since a region edge through a unit splits its
# registers between two trees. The tap reaches the outer two drivers by
# chains and the middle one directly.
set partition_x [lmap iterm $partition_pins {lindex [flow_pin_place $iterm] 0}]
set channel_edges {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend channel_edges [expr {([flow_um [[$left getBBox] xMax]] + [flow_um [[$right getBBox] xMin]]) / 2}]
}
set north_regions [list $partition_x [lmap left [lrange $partition_x 0 end-1] right [lrange $partition_x 1 end] {
  expr {($left + $right) / 2}}]]
if {$clock_south_regions == 3} {
  set south_regions [list [list [lindex $partition_x 0] $channel_x [lindex $partition_x end]] \
    [list [lindex $channel_edges 0] [lindex $channel_edges end]]]
} else {
  set south_regions [list [list $channel_x] {}]
}
set region_taps {}
foreach band {north south} tap [list $north_tap $south_tap] sinks [list $north_sinks $south_sinks] \
    regions [list $north_regions $south_regions] \
    band_y [list [expr {($north_mouth_y + $root_y) / 2}] [expr {$south_edge_y / 2}]] {
  lassign $regions region_x region_edges
  set groups [lrepeat [llength $region_x] {}]
  foreach iterm $sinks {
    set x [lindex [flow_pin_place $iterm] 0]
    set region 0
    foreach edge $region_edges {
      if {$x > $edge} {
        incr region
      }
    }
    lset groups $region [concat [lindex $groups $region] [list $iterm]]
  }

  # Keep only the sinks of the end units (the received buffer) in the end
  # regions of the S band, and hang every other unit from the middle tree
  # wherever placement put it. The error path and the power accumulators
  # spread over the west end as well, and split between two trees their
  # registers arrived up to 0.6 ns apart. Put an SRAM's read registers in
  # the SRAM's region, so that the SRAM's clock is not later than theirs.
  if {$band eq "south" && [llength $groups] == 3} {
    set region_of [dict create]
    set region 0
    foreach group $groups {
      foreach iterm $group {
        set inst [$iterm getInst]
        set unit [lindex [split [$inst getName] .] 0]
        dict set region_of $iterm [expr {$unit in $clock_end_units ? $region : 1}]
      }
      incr region
    }
    dict for {iterm region} $region_of {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set clock [[$load getInst] findITerm CLK]
          if {[$load isInputSignal] && $clock ne "NULL" && [dict exists $region_of $clock]} {
            dict set region_of $clock $region
          }
        }
      }
    }
    set groups [lrepeat 3 {}]
    dict for {iterm region} $region_of {
      lset groups $region [concat [lindex $groups $region] [list $iterm]]
    }
  }
  # A region that placement left without sinks gets no driver, and its
  # branch of the distribution is left out.
  set drivers {}
  set number 0
  foreach group $groups x $region_x {
    incr number
    if {[llength $group] == 0} {
      lappend drivers {}
      puts [format "core_clk %s region %d: no sinks, no driver" $band $number]
      continue
    }
    set driver [flow_trunk_buffer core_clk_${band}_$number $clock_tap_cell $x $band_y $group]
    lappend region_taps $driver
    lappend drivers [$driver findITerm A]
    puts [format "core_clk %s region %d: %d sinks, driver at (%.1f, %.1f)" $band $number [llength $group] $x $band_y]
  }
  set tap_x [lindex [lmap value [$tap getLocation] {flow_um $value}] 0]

  # Four regions get a matched distribution: one chain to the middle of
  # each half of the band, then one chain to each driver's input.
  if {[llength $drivers] == 4} {
    set leaf_x [lmap driver $drivers x $region_x {
      expr {$driver eq {} ? $x : [lindex [flow_pin_place $driver] 0]}
    }]
    foreach side {west east} pair [list [lrange $drivers 0 1] [lrange $drivers 2 3]] \
        pair_x [list [lrange $leaf_x 0 1] [lrange $leaf_x 2 3]] labels {{to1 to2} {to3 to4}} {
      set loads [lsearch -all -inline -not -exact $pair {}]
      if {[llength $loads] == 0} {
        continue
      }
      set branch_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
      flow_trunk_chain core_clk_${band}_$side $clock_trunk_cell $tap_x $branch_x $band_y $clock_repeater_spacing \
        $loads
      foreach driver $pair x $pair_x label $labels {
        if {$driver ne {}} {
          flow_trunk_chain core_clk_${band}_$label $clock_trunk_cell $branch_x $x $band_y \
            $clock_repeater_spacing [list $driver]
        }
      }
    }
  } else {
    set number 0
    foreach driver $drivers x $region_x {
      incr number
      if {$driver ne {} && abs($x - $tap_x) > $clock_repeater_spacing} {
        flow_trunk_chain core_clk_${band}_to$number $clock_trunk_cell $tap_x $x $band_y $clock_repeater_spacing \
          [list $driver]
      }
    }
  }
}

# Keep the trunk as built: the tree builder and the repairs leave cells and
# nets alone once they are held, the port's net included, which would else
# get a root buffer of its own. The nets of the region drivers stay free,
# since the tree builder grows the bands' trees on them.
create_ndr -name core_clk_crossing -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
assign_ndr -ndr core_clk_crossing -net [$crossing_net getName]
foreach inst $flow_trunk_insts {
  set_dont_touch [$inst getName]
}
set_dont_touch [get_nets [[$port getNet] getName]]
set tap_nets [lmap tap $region_taps {[[$tap findITerm X] getNet] getName}]
foreach net $flow_trunk_nets {
  if {[$net getName] ni $tap_nets} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set clock_taps [lmap tap [concat $region_taps [list $partition_tap]] {$tap getName}]
puts "core_clk trunk: [llength $flow_trunk_insts] buffers, crossing net [$crossing_net getName]"
