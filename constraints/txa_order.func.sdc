# Order partition functional mode

# Clock tree state
# The flow sets clock_tree_built to 1 and reads this file again once the tree
# is built, so that the clock is propagated and port delays count from the
# registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 6.4 [get_ports core_clk]
set_clock_uncertainty -setup 0.192 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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
# Hold test_mode low, so that every reset pin follows the registered reset.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Port budget
# Every port is registered on both sides of the boundary. Give the top 4.48 ns
# (70% of the period) for its register and the wire of up to 1.1 mm, and keep
# 1.92 ns here for the pin, its buffer and the register beside it, so that
# placement keeps the boundary registers at the pins.
set outside 4.48

# Pass control, basis write and error inputs
set south_inputs [get_ports {core_rst_n seq_start seq_bank seq_snap bw_valid bw_bank bw_addr[*] bw_data[*] err_valid err_re[*] err_im[*]}]
set_input_delay {*}$core -max $outside $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs

# Partial prediction outputs
set south_outputs [get_ports {pp_valid pp_re[*] pp_im[*]}]
set_output_delay {*}$core -max $outside $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# Snapshot readout and configuration
set north_inputs [get_ports {co_addr[*] cfg_mu[*] cfg_adapt cfg_clear}]
set north_outputs [get_ports {co_data[*] co_sum_re[*] co_sum_im[*]}]
set_input_delay {*}$core -max $outside $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max $outside $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# Scan chains
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
