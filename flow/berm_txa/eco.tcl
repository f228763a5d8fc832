# Top level: ECO edits

# Repair rounds on extracted wires, which end early once nothing fails.
# Setup repair aims at 0.05 ns, since a margin of 0.30 ns spread the repair
# over every path below it and five rounds still left the flow's extraction
# short. Up to five rounds run, because a round's reroutes are timed only
# on the next round's extraction.
set eco_setup_margin 0.05
set eco_repair_rounds 5

# Bring the trunk's taps together on the extracted wires. Routing moved the
# bands' mean latencies up to 0.17 ns apart from where the clock stage
# balanced them on estimated wires.
source flow/lib/trunk.tcl
set clock_taps {}
foreach inst [[flow_block] getInsts] {
  if {[regexp {^core_clk_(north_[0-9]+|south_[0-9]+|partitions)$} [$inst getName]]} {
    lappend clock_taps [$inst getName]
  }
}
set added [flow_rebalance_taps $clock_taps $clock_tap_delay_cell $clock_tap_delay_step $clock_late_derate]
puts "tap buffers added on the extracted wires: $added"
if {$added > 0} {
  set eco_edits 1
}
