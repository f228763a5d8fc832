# Bad input of the flow's clock-layer stop

source flow/lib/common.tcl
source flow/lib/clocks.tcl

flow_open_stage final {slow} 1
source flow/$flow_level/clock.tcl
set nets [flow_clock_trunk_nets]
set report_dir [flow_env FLOW_BAD_INPUT_DIR build/checks_layout/bad/clock_layers]
file mkdir $report_dir

# The final database must pass as it is.
if {[catch {flow_check_clock_layers $nets Metal4 Metal5 $clock_pin_access $report_dir/clean.rpt} message]} {
  puts "FAIL clock-layers-bad-input: the final database itself failed: $message"
  exit 1
}

# Add a 10 um wire on the bad layer (Metal3 below the rule, TopMetal1 above
# it) to the first trunk net, 20 um from its driver's pin, and expect the
# stop.
set bad_layer [flow_env FLOW_BAD_LAYER Metal3]
set block [flow_block]
set net [$block findNet [lindex $nets 0]]
set pin [[lindex [$net getITerms] 0] getBBox]
set x [expr {[$pin xMin] + [flow_dbu 20.0]}]
set y [$pin yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer $bad_layer] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [flow_dbu 10.0]}] $y
$encoder end
puts "added a $bad_layer wire to [$net getName] at ([flow_um $x], [flow_um $y])"
if {[catch {flow_check_clock_layers $nets Metal4 Metal5 $clock_pin_access $report_dir/bad_$bad_layer.rpt} message]} {
  puts "PASS clock-layers-bad-input: the stop rejected a $bad_layer clock wire ($message)"
  exit 0
}
puts "FAIL clock-layers-bad-input: the stop passed a $bad_layer clock wire outside pin access"
exit 1
