# Order partition scan shift mode

# Clock tree state
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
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
# Hold scan_en high, so that every flop shifts from its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that the reset pins follow core_rst_n directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Port budgets
set inputs [get_ports {core_rst_n seq_start seq_bank seq_snap bw_valid bw_bank bw_addr[*] bw_data[*] err_valid err_re[*] err_im[*] co_addr[*] cfg_mu[*] cfg_adapt cfg_clear scan_in[*]}]
set outputs [get_ports {pp_valid pp_re[*] pp_im[*] co_data[*] co_sum_re[*] co_sum_im[*] scan_out[*]}]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 10.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
