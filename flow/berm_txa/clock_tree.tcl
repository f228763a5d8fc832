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

# Copy the clock gates whose registers spread along a band, such as the
# basis generator's output gate, whose registers feed all four partitions.
set copies [flow_split_clock_gates sg13g2_slgcp_1 $clock_gate_reach]
puts "clock gate copies: $copies"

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
# their latency can be balanced against the bands' trees. The west pair and
# the east pair each get a branch buffer midway between their pins, and
# every pin then has the same chain length and the same cells behind the
# tap.
set distribution_y [expr {$south_edge_y + $row_height}]
set partition_tap [flow_trunk_buffer core_clk_partitions $clock_tap_cell $channel_x $distribution_y $partition_pins]
foreach side {west east} pair [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
  set pin_x [lmap iterm $pair {lindex [flow_pin_place $iterm] 0}]
  set branch_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
  flow_trunk_chain core_clk_$side $clock_trunk_cell $channel_x $branch_x $distribution_y $clock_repeater_spacing $pair
  foreach iterm $pair x $pin_x {
    set name [[$iterm getInst] getName]
    flow_trunk_chain core_clk_${name} $clock_trunk_cell $branch_x $x $distribution_y $clock_repeater_spacing \
      [list $iterm]
  }
}

# Keep the trunk as built: the tree builder and the repairs leave cells and
# nets alone once they are held, the port's net included, which would else
# get a root buffer of its own. The nets of the two taps stay free, since
# the tree builder grows the bands' trees on them.
create_ndr -name core_clk_crossing -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
assign_ndr -ndr core_clk_crossing -net [$crossing_net getName]
foreach inst $flow_trunk_insts {
  set_dont_touch [$inst getName]
}
set_dont_touch [get_nets [[$port getNet] getName]]
set tap_nets [lmap tap [list $north_tap $south_tap] {[[$tap findITerm X] getNet] getName}]
foreach net $flow_trunk_nets {
  if {[$net getName] ni $tap_nets} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set clock_taps [lmap tap [list $north_tap $south_tap $partition_tap] {$tap getName}]
puts "core_clk trunk: [llength $flow_trunk_insts] buffers, crossing net [$crossing_net getName]"
