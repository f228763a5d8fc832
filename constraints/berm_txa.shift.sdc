# Berm-TXA scan shift mode

# Clock tree state
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clocks
# The tester drives every clock port at 40 ns from one source, so all clocks
# are timed together in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
create_generated_clock -name fe_clk_out -source [get_ports fe_clk] -divide_by 1 [get_ports fe_clk_out]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path transition limit
set_max_transition -clock_path 0.25 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Hold scan_en high, so that every flop shifts from its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that the reset pins follow the reset ports and the
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set front_end [at_mean_arrival fe_clk]
set forwarded [at_mean_arrival fe_clk_out]

# Core clock ports
set core_inputs [get_ports {core_rst_n s_ref_tdata[*] s_ref_tlast s_ref_tvalid s_rx_tdata[*] s_rx_tlast s_rx_tvalid}]
set core_outputs [get_ports {s_ref_tready s_rx_tready}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI clock ports
set axi_inputs [get_ports {axi_rst_n s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Front-end clock ports
set pass_inputs [get_ports {fe_rst_n fe_in_data[*] fe_in_valid}]
set pass_outputs [get_ports {fe_out_data[*] fe_out_valid}]
set_input_delay {*}$front_end -max 10.0 $pass_inputs
set_input_delay {*}$front_end -min 0.0 $pass_inputs
set_output_delay {*}$forwarded -max 10.0 $pass_outputs
set_output_delay {*}$forwarded -min 0.0 $pass_outputs

# Scan chains
# Every chain shifts on core_clk, except the one before last on axi_clk and
# the last on fe_clk.
set chains [llength [get_ports {scan_in[*]}]]
set axi_chain [expr {$chains - 2}]
set front_end_chain [expr {$chains - 1}]
set core_chains {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 10.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 10.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max 10.0 [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi -min 0.0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi -max 10.0 [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi -min 0.0 [get_ports "scan_out\[$axi_chain\]"]
set_input_delay {*}$front_end -max 10.0 [get_ports "scan_in\[$front_end_chain\]"]
set_input_delay {*}$front_end -min 0.0 [get_ports "scan_in\[$front_end_chain\]"]
set_output_delay {*}$front_end -max 10.0 [get_ports "scan_out\[$front_end_chain\]"]
set_output_delay {*}$front_end -min 0.0 [get_ports "scan_out\[$front_end_chain\]"]
