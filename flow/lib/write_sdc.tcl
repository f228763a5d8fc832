# Constraints of the final design, as read behind the clock tree

source flow/lib/common.tcl

flow_open_stage final {slow} 1
write_sdc $flow_build/final.sdc
puts "wrote $flow_build/final.sdc"
