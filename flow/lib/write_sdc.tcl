# Constraints of the final design, as read behind the clock tree

source flow/lib/common.tcl

# The mode's constraints are read with the tree built, so the port budgets
# that follow the tree come out as plain numbers.
flow_open_stage final {slow} 1
set sdc_out [flow_env FLOW_SDC_OUT $flow_build/final.sdc]
write_sdc $sdc_out
puts "wrote $sdc_out from $flow_sdc"
