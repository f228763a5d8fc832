# Synthesis script

set top $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set stages_dir $out_dir/synth_stages
puts "synthesis of $top into $out_dir"

set_thread_count $::env(THREADS)

# read libraries, standard cells first since they set the units
foreach lib [concat $::env(KIT_CELL_LIB) $::env(FLOW_MACRO_LIBS)] {
  puts "read liberty $lib"
  read_liberty $lib
}
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}

# bar cells that only layout places or swaps in
set_dont_use $::env(FLOW_SYNTH_DONT_USE)

# keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# infer no clock gates, since the RTL places every gate through its wrapper
set_clock_gating -off

# read the RTL, leaving hardened partitions as black boxes
set blackboxes {}
if {[info exists ::env(FLOW_BLACKBOX)]} {
  set blackboxes $::env(FLOW_BLACKBOX)
}
set rtl_options [list -top $top -ignore_assertions]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $::env(FLOW_RTL)
link_design $top

# keep the cells that the wrappers place, an always-enabled clock gate among them
set placed_cells [get_cells -quiet -hierarchical -filter "ref_name=~sg13g2_*" *]
puts "cells placed by the RTL: [llength $placed_cells]"
if {[llength $placed_cells] > 0} {
  set_dont_touch $placed_cells
}

# read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# build the netlist
file mkdir $stages_dir
synthesize -effort high -stages $stages_dir

# write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_delay max -group_path_count 5 > $out_dir/reports/synth_timing.txt
write_register_record $out_dir/synth_registers.tsv
report_results
