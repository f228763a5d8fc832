# Berm-TXA functional mode

# Clock tree state
# The flow sets clock_tree_built to 1 and reads this file again once the tree
# is built, so that clocks are propagated and port delays count from the
# registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 6.4 [get_ports core_clk]
set_clock_uncertainty -setup 0.192 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk
# axi_clk comes from the source of core_clk at half rate with its rising edges
# aligned, so the two clocks are timed together and carry no clock groups.
create_clock -name axi_clk -period 12.8 [get_ports axi_clk]
set_clock_uncertainty -setup 0.384 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# fe_clk
# fe_clk is asynchronous to the other two, but no data path runs between them,
# so no bound or exception is written between the clocks. A stray path would
# be timed as synchronous and show as a failure.
create_clock -name fe_clk -period 8.0 [get_ports fe_clk]
set_clock_uncertainty -setup 0.24 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk]

# fe_clk_out
# Define the forwarded clock on the output port, so that the pass-through
# outputs count from the clock that leaves with them.
create_generated_clock -name fe_clk_out -source [get_ports fe_clk] -divide_by 1 [get_ports fe_clk_out]
set_clock_uncertainty -setup 0.24 [get_clocks fe_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk_out]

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
# Hold scan_en low, so that the flops take their functional inputs and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that every reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set front_end [at_mean_arrival fe_clk]
set forwarded [at_mean_arrival fe_clk_out]

# Reference and received streams
set stream_inputs [get_ports {s_ref_tdata[*] s_ref_tlast s_ref_tvalid s_rx_tdata[*] s_rx_tlast s_rx_tvalid}]
set stream_outputs [get_ports {s_ref_tready s_rx_tready}]
set_input_delay {*}$core -max 2.6 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 2.6 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axi -max 6.4 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 6.4 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Front-end pass-through
set pass_inputs [get_ports {fe_in_data[*] fe_in_valid}]
set pass_outputs [get_ports {fe_out_data[*] fe_out_valid}]
set_input_delay {*}$front_end -max 4.0 $pass_inputs
set_input_delay {*}$front_end -min 0.0 $pass_inputs
set_output_delay {*}$forwarded -max 4.0 $pass_outputs
set_output_delay {*}$forwarded -min 0.0 $pass_outputs

# Scan chains
# The partitions' chains come first, u_order1's lowest. The top's own chains
# follow on core_clk, except the last two: the axi_clk registers take the one
# before last and the fe_clk registers the last. In this mode each scan_out
# port is still driven by the last flop of its chain.
set chains [llength [get_ports {scan_in[*]}]]
set axi_chain [expr {$chains - 2}]
set front_end_chain [expr {$chains - 1}]
set core_chains {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 2.6 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.6 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max 2.6 [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi -min 0.0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi -max 2.6 [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi -min 0.0 [get_ports "scan_out\[$axi_chain\]"]
set_input_delay {*}$front_end -max 2.6 [get_ports "scan_in\[$front_end_chain\]"]
set_input_delay {*}$front_end -min 0.0 [get_ports "scan_in\[$front_end_chain\]"]
set_output_delay {*}$front_end -max 2.6 [get_ports "scan_out\[$front_end_chain\]"]
set_output_delay {*}$front_end -min 0.0 [get_ports "scan_out\[$front_end_chain\]"]

# Resets
# Each reset input is asynchronous and reaches only the first stage of its
# domain's synchronizer. Bound that wire to one period of the domain's clock,
# and drop its hold check, which has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency 6.4 -from [get_ports core_rst_n]
# The same asynchronous input, no hold check
set_false_path -hold -from [get_ports core_rst_n]
# The AXI reset, bounded to one axi_clk period into its synchronizer
set_max_delay -ignore_clock_latency 12.8 -from [get_ports axi_rst_n]
# The same asynchronous input, no hold check
set_false_path -hold -from [get_ports axi_rst_n]
# The front-end reset, bounded to one fe_clk period into its synchronizer
set_max_delay -ignore_clock_latency 8.0 -from [get_ports fe_rst_n]
# The same asynchronous input, no hold check
set_false_path -hold -from [get_ports fe_rst_n]
