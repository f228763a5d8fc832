# Order partition: floorplan

# die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site CoreSite
flow_make_tracks
flow_routing_layers $top_signal_layer

# SRAMs in one column at the east edge of the north part, in two pairs. The
# upper macro of a pair stands in R0 and the lower one in MX, so that the pins
# of both face the channel between them, which holds their read registers.
set srams {}
foreach inst [flow_macro_insts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "expected 4 instances of $sram_cell, found [llength $srams]"
}
set sram_height [flow_um [[[lindex $srams 0] getMaster] getHeight]]
set sram_width [flow_um [[[lindex $srams 0] getMaster] getWidth]]
set sram_x 232.80
set sram_top 1141.42
set read_channel 37.80
set back_gap 4.00
set sram_y {}
set y [expr {$sram_top - $sram_height}]
lappend sram_y $y
set y [expr {$y - $read_channel - $sram_height}]
lappend sram_y $y
set y [expr {$y - $back_gap - $sram_height}]
lappend sram_y $y
set y [expr {$y - $read_channel - $sram_height}]
lappend sram_y $y
foreach inst $srams y $sram_y orientation {R0 MX R0 MX} {
  set location [list $sram_x [format %.2f $y]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: $orientation at $location"
}
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Clock pin at the centre of the south edge, where the top's trunk arrives.
set die_centre [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $die_centre 0] -force_to_die_boundary

# Loop, basis-write and pass-control pins on the south edge, next to the taps.
# Snapshot, configuration and test pins on the north edge, clear of the SRAM
# column.
set south_ports [get_ports {bw_* seq_* pp_* err_* core_rst_n}]
set north_ports [get_ports {co_* cfg_* scan_in* scan_out* scan_en test_mode}]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:10-[expr {$sram_x - 10}]

# Keep each bus together and in bit order.
foreach bus {bw_addr bw_data pp_re pp_im err_re err_im co_addr co_data co_sum_re co_sum_im cfg_mu} {
  set bits [lsort -dictionary [flow_names [get_ports $bus\[*\]]]]
  set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -corner_avoidance 10 \
  -min_distance 2 -min_distance_in_tracks

# Power grid, supply pins on TopMetal1
flow_global_connections
flow_core_grid TopMetal1
flow_sram_grid $sram_cell
pdngen
flow_reserve_tm1_tracks
