# Top level: floorplan

# die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site CoreSite
flow_make_tracks
flow_routing_layers $top_signal_layer

# Sort the macros of the netlist by kind.
set partitions {}
set srams {}
set curve_rams {}
foreach inst [flow_macro_insts] {
  switch [[$inst getMaster] getName] \
    $partition_cell {lappend partitions $inst} \
    $sram_cell {lappend srams $inst} \
    $curve_cell {lappend curve_rams $inst}
}
if {[llength $partitions] != 4 || [llength $srams] != 4 || [llength $curve_rams] != 1} {
  error "expected 4 partitions, 4 SRAMs and 1 curve RAM, found [llength $partitions],\
    [llength $srams] and [llength $curve_rams]"
}

# Partitions in one row, u_order1 to u_order7 from west to east, on x positions
# that are multiples of 13.12 um so that their reserved TopMetal1 tracks line
# up with the top's.
set x $partition_x
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_pitch}]
}
set partition_height [flow_um [[[lindex $partitions 0] getMaster] getHeight]]
set partition_width [flow_um [[[lindex $partitions 0] getMaster] getWidth]]
set north_band_y [expr {$partition_y + $partition_height}]

# Received-sample SRAMs in the S band, two at each end along the south edge,
# in MX so that their pins face the band's logic to the north.
set sram_width [flow_um [[[lindex $srams 0] getMaster] getWidth]]
set sram_gap [expr {2 * $macro_halo_x}]
set sram_y 4.20
set west_edge 6.72
set east_edge [expr {$die_width - 6.72 - $sram_width}]
set sram_x [list $west_edge [expr {$west_edge + $sram_width + $sram_gap}] \
  [expr {$east_edge - $sram_width - $sram_gap}] $east_edge]
foreach inst $srams x $sram_x {
  set location [list [format %.2f $x] $sram_y]
  place_macro -macro_name [$inst getName] -location $location -orientation MX -exact
  $inst setPlacementStatus FIRM
}

# Curve RAM in the N band against the north edge, east of the register file
# at the centre, in R0 so that its pins face the evaluator below it.
set curve_ram [lindex $curve_rams 0]
set curve_height [flow_um [[$curve_ram getMaster] getHeight]]
set die_centre [expr {round($die_width / 2 / 0.48) * 0.48}]
set curve_x [expr {$die_centre + 60.0}]
set curve_y [format %.2f [expr {[lindex $core_area 3] - 3.92 - $curve_height}]]
place_macro -macro_name [$curve_ram getName] -location [list $curve_x $curve_y] -orientation R0 -exact
$curve_ram setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep every cell out of the channels between partitions and out of the
# strips at the die edges beside them. Repeaters there crowded Metal2 with pin
# access where the crossings between the bands need the channel's tracks, and
# a crossing of 1.15 mm on TopMetal1 or Metal4 needs none. Their rows are
# taken out while the grid is built and put back after it, so that no rails
# and no via stacks from the straps take the channels' Metal2 to Metal5
# tracks. The rows themselves must stay, because the legality check of
# OpenROAD indexes rows by their height and stops on a core with a band
# that has none.
set row_bottom [flow_dbu $partition_y]
set row_top [flow_dbu $north_band_y]
set channel_rows {}
foreach row [[flow_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_bottom && [$box yMin] < $row_top} {
    lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "rows taken out of the channels: [llength $channel_rows]"
set west_strip [flow_um [[[lindex $partitions 0] getBBox] xMin]]
set east_strip [flow_um [[[lindex $partitions end] getBBox] xMax]]
create_blockage -region [list 0 $partition_y $west_strip $north_band_y]
create_blockage -region [list $east_strip $partition_y $die_width $north_band_y]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set x0 [flow_um [[$left getBBox] xMax]]
  set x1 [flow_um [[$right getBBox] xMin]]
  create_blockage -region [list $x0 $partition_y $x1 $north_band_y]
}

# Fence the two pass-through stages at the west and east ends of the N band,
# with the 128-bit bus running between them, and the forwarded clock at the
# east end.
set fence_width 70.0
set fence_bottom [expr {$north_band_y + $macro_halo_y}]
set fence_top [lindex $core_area 3]
flow_fence passthrough_west [list [lindex $core_area 0] $fence_bottom \
  [expr {[lindex $core_area 0] + $fence_width}] $fence_top] \
  [flow_insts_matching {u_passthrough.stage_data* u_passthrough.stage_valid* u_fe_reset.*}]
flow_fence passthrough_east [list [expr {[lindex $core_area 2] - $fence_width}] $fence_bottom \
  [lindex $core_area 2] $fence_top] \
  [flow_insts_matching {u_passthrough.out_data* u_passthrough.out_valid* u_passthrough.u_clock_forward.*}]

# Keep each unit's registers in its own band. Wires between the bands can
# only cross in the channels or on TopMetal1 over the partitions, and
# placement alone spread the evaluator over both bands, which overflowed the
# crossings at global route. Logic cells follow their registers. The core
# bridge stays north with the register file, and the read-out of counters and
# power results south beside them. The north box leaves out the pass-through
# fences, since regions may not overlap.
set south_band_top [expr {$partition_y - $macro_halo_y}]
set south_cells [flow_insts_matching {u_capture.* u_basis_gen.* u_rx_buffer.* u_fit_seq.* u_error_path.*
  u_power_acc.* u_result_read.*}]
set north_cells {}
foreach inst [flow_insts_matching {u_regfile.* u_core_bridge.* u_evaluator.* u_axi_reset.*}] {
  if {$inst ni $south_cells} {
    lappend north_cells $inst
  }
}
flow_fence north_band [list [expr {[lindex $core_area 0] + $fence_width}] $fence_bottom \
  [expr {[lindex $core_area 2] - $fence_width}] $fence_top] $north_cells
flow_fence south_band [list [lindex $core_area 0] [lindex $core_area 1] [lindex $core_area 2] $south_band_top] \
  $south_cells

# Pins. Control, clocks and test on the north edge west of the curve RAM, with
# core_clk at the centre. Streams on the south edge at the centre. The
# front-end bus enters west and leaves east, at the height of the N band.
place_pin -pin_name core_clk -layer $pin_layer -location [list $die_centre $die_height] -force_to_die_boundary
set north_ports [get_ports {axi_clk core_rst_n axi_rst_n s_axil_* irq scan_en test_mode scan_in* scan_out*}]
set south_ports [get_ports {s_ref_* s_rx_*}]
set west_ports [get_ports {fe_clk fe_rst_n fe_in_*}]
set east_ports [get_ports {fe_clk_out fe_out_*}]
set north_span [list [expr {$die_centre - 420}] [expr {$curve_x - 10}]]
set south_span [list [expr {$die_centre - 200}] [expr {$die_centre + 200}]]
set side_span [list [expr {$north_band_y + 10}] [expr {$die_height - 10}]]
set_io_pin_constraint -pin_names $north_ports -region top:[join $north_span -]
set_io_pin_constraint -pin_names $south_ports -region bottom:[join $south_span -]
set_io_pin_constraint -pin_names $west_ports -region left:[join $side_span -]
set_io_pin_constraint -pin_names $east_ports -region right:[join $side_span -]

# Keep each bus together and in bit order.
foreach bus {s_axil_awaddr s_axil_wdata s_axil_wstrb s_axil_araddr s_axil_rdata s_ref_tdata
             s_rx_tdata fe_in_data fe_out_data scan_in scan_out} {
  set bits [lsort -dictionary [flow_names [get_ports $bus\[*\]]]]
  set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -corner_avoidance 10 \
  -min_distance 2 -min_distance_in_tracks

# Power grid, supply pins on TopMetal2. The top's TopMetal1 straps are cut
# over the partitions, so the channels' straps alone join the bands' grid to
# the TopMetal2 straps over the partitions. The core pattern puts a VDD strap
# in the second reserved period of each channel; add a VSS strap in the first.
flow_global_connections
flow_core_grid TopMetal2
set channel_centre [expr {$partition_x + $partition_width + $tm1_strap_centre}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $partition_pitch \
  -offset [expr {$channel_centre - [lindex $core_area 0]}] -nets VSS -number_of_straps 3
flow_tm2_straps core
flow_sram_grid "$sram_cell|$curve_cell"
flow_partition_grid $partition_cell
pdngen
flow_clear_tm1_over $partitions
flow_reserve_tm1_tracks

# Put the channel rows back, without rails.
foreach row $channel_rows {
  lassign $row name site x y orient direction count spacing
  odb::dbRow_create [flow_block] $name $site $x $y $orient $direction $count $spacing
}
