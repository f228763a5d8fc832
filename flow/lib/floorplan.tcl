# Floorplan stage: die, macros, pins and power grid

source flow/lib/common.tcl
source flow/lib/layers.tcl
source flow/lib/pdn.tcl
source flow/lib/regions.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the synthesized netlist"
flow_read_lefs
flow_read_liberty
read_verilog $flow_build/synth.v
link_design $flow_level
read_sdc $flow_sdc
flow_read_rc

flow_step "floorplan of $flow_level"
source flow/$flow_level/floorplan.tcl
source flow/$flow_level/clock.tcl
flow_hook floorplan

flow_step "floorplan reports"
source flow/lib/reports.tcl
flow_report_floorplan floorplan

# Check that each supply net is in one piece, macros' pins included.
check_power_grid -net VDD
check_power_grid -net VSS

flow_write_stage floorplan
