# Top level: settings

# floorplan: four partitions in one row between the S band and the N band
set die_width 2728.96
set die_height 1754.00
set core_area {2.88 3.78 2726.08 1750.14}
set partition_cell txa_order
set partition_x 13.12
set partition_pitch 682.24
set partition_y 366.66
set sram_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set curve_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_halo_x 4.0
set macro_halo_y 4.0
set pin_layer Metal4
set side_pin_layer Metal3

# routing
set top_signal_layer TopMetal1
set route_layer_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_buffer sg13g2_buf_2
set antenna_margin 10
set antenna_rounds 3
set antenna_block_cells {txa_order}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Further router calls while violations are left. One TopMetal1 short at a
# partition's edge outlived the router's own rounds in several top builds.
set route_retries 3

# Each detailed route ends after 20 iterations. On Liberty revision 0.1.4
# 50 to 150 TopMetal1 shorts at the partitions' edges outlived the router's
# own rounds, and each call ran all its iterations (6 to 10 minutes) before
# the mend of those shorts (flow_route_again) cleared them in seconds.
set route_end_iterations 20

# ECO: modes timed beside func
set eco_modes {shift constraints/berm_txa.shift.sdc}

# placement
set read_register_halo $macro_halo_y
set read_register_macros [list $sram_cell $curve_cell]
set place_density 0.70
set place_seed 1
# The channels are the partitions' keep-out, half a channel on each side.
set block_keepouts {txa_order 13.12 4.0}
set constant_inputs {scan_en test_mode}
set default_group south_band
set placement_groups {north_band south_band}

# scan: chains 24 to 38, thirteen on core_clk, then one on axi_clk and one
# on fe_clk
set scan_chain_shares {core_clk 13 axi_clk 1 fe_clk 1}
set scan_chain_first 24
set scan_chain_limit 400
set scan_band_height 60.0

# spare cells: the commonest functions of the synthesized top, in groups on
# a grid of about 185 um over the rows of the N and S bands
set spare_prefix spare_
set spare_pitch {170.0 185.0}
set spare_group {sg13g2_a22oi_1 2 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1 sg13g2_xnor2_1 1 sg13g2_nand2_1 2
  sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 2}
