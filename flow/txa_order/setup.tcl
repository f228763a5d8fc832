# Order partition: settings

# floorplan
set die_width 656.00
set die_height 1149.40
set core_area {2.88 3.78 653.28 1145.34}
set sram_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_halo_x 6.0
set sram_halo_y 4.0
set pin_layer Metal4

# routing
set top_signal_layer Metal5
set route_layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_buffer sg13g2_buf_2
set antenna_margin 10
set antenna_rounds 3
set antenna_block_cells {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Further router calls while violations are left. One TopMetal1 short at a
# partition's edge outlived the router's own rounds in several top builds.
set route_retries 2

# ECO: modes timed beside func
set eco_modes {shift constraints/txa_order.shift.sdc}

# placement
set read_register_halo $sram_halo_y
set read_register_macros $sram_cell
set place_density 0.70
set place_seed 1
set block_keepouts {}
set constant_inputs {scan_en test_mode}
set default_group {}
set placement_groups {}

# scan: six chains on scan_in[5:0] and scan_out[5:0]
set scan_chain_shares {core_clk 6}
set scan_chain_first 0
set scan_chain_limit 400
set scan_band_height 60.0

# spare cells: the commonest functions of the synthesized partition, in
# groups on a grid of about 200 um over the rows
set spare_prefix spare_
set spare_pitch {200.0 165.0}
set spare_group {sg13g2_xnor2_1 2 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2
  sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 2}
