# Placement stage: global placement, scan stitching, repair and legal placement

source flow/lib/common.tcl
source flow/lib/padding.tcl
source flow/lib/scan_chains.tcl
source flow/lib/reports.tcl
source flow/lib/macros.tcl
source flow/lib/regions.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the scan netlist"
flow_read_stage scan
source flow/$flow_level/clock.tcl
flow_hook place_setup

# Keep the tools off cells that no step may add.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
flow_set_padding

flow_step "global placement"
if {[llength [[flow_block] getGroups]] > 0} {
  flow_fill_groups $default_group
}
set read_macros [flow_macros_of $read_register_macros]
puts "read nets held: [flow_hold_read_nets $read_macros 1]"
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Band regions only steer global placement. The repairs and the legalizer
# can't put new buffers into a region, so drop them once the cells stand in
# their bands.
foreach name $placement_groups {
  flow_drop_group $name
}

# Give the hardened blocks their keep-outs once global placement is done,
# because the placer needs free rows outside the fences.
foreach {cell halo_x halo_y} $block_keepouts {
  foreach inst [flow_macros_of $cell] {
    odb::dbBox_create $inst [flow_dbu $halo_x] [flow_dbu $halo_y] [flow_dbu $halo_x] [flow_dbu $halo_y]
  }
}
flow_hook global_place

# Bring each SRAM's read registers to its pins before anything else settles.
flow_step "read registers to the SRAM pins"
foreach macro $read_macros {
  flow_place_read_registers $macro $read_register_halo
}
flow_hold_read_nets $read_macros 0

# Stitch by location once every flop has its place.
flow_step "stitching the scan chains"
set chain_lines [flow_scan_stitch $scan_chain_shares $scan_chain_first $scan_chain_limit \
  $scan_band_height sg13g2_buf_2]
flow_report scan_chains.rpt $chain_lines

# Add the spare cells once the chains stand, since a flop with a tied clock
# stops the stitching, and before legalization, so that they get padding.
flow_step "spare cells"
source flow/lib/spares.tcl

flow_step "port buffers and design rule repair"
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffer the inputs that the constraints hold constant, which buffer_ports
# leaves out, so that every port that switches in some mode has a buffer.
foreach port $constant_inputs {
  insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer \
    -net_name ${port}_buffered
}
repair_design

# Legalize before timing repair: buffers that the first repair put over a
# macro move to the nearest row, and timing must see them there.
flow_step "legal placement"
detailed_placement

flow_step "timing repair"
estimate_parasitics -placement
repair_timing -setup
flow_hook repair
detailed_placement
optimize_mirroring
check_placement -verbose

flow_step "placement reports"
estimate_parasitics -placement
flow_report_placement place
flow_hook place

flow_write_stage place
