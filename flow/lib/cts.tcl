# Clock tree stage: trees, repair at the slow and fast corners, legal placement

source flow/lib/common.tcl
source flow/lib/padding.tcl
source flow/lib/reports.tcl
source flow/lib/clocks.tcl
source flow/lib/macros.tcl
source flow/lib/trunk.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the placed design"
flow_open_stage place {slow fast} 0
source flow/$flow_level/clock.tcl

# Keep the tools off cells that no step may add. Delay cells stay free for
# hold repair.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
flow_set_padding

# Build a level's planned trunk first, where it has one, and legalize its
# buffers before the tree builder places its own.
# The copied clock gates are then fixed too: timing repair moves cells
# freely, and moved 400 um from its registers a gate's tree crossed the
# regions of the trunk.
if {[file exists flow/$flow_level/clock_tree.tcl]} {
  flow_step "clock trunk"
  source flow/$flow_level/clock_tree.tcl
  detailed_placement
  foreach inst [concat $flow_trunk_insts $flow_gate_copies] {
    $inst setPlacementStatus FIRM
  }
}

# build the trees
flow_step "clock trees"
set cts_args [list -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -buf_list $clock_buffer_cells]
if {[info exists clock_sink_buffer]} {
  lappend cts_args -sink_clustering_buffer $clock_sink_buffer
}
if {[info exists clock_buffer_distance]} {
  lappend cts_args -distance_between_buffers $clock_buffer_distance
}
flow_hook cts_setup
clock_tree_synthesis {*}$cts_args
flow_hook clock_tree
# hold the spare flops now that the tree stands
set_dont_touch [get_cells ${spare_prefix}*]

# Bring the taps of a planned trunk to one register latency, the
# partitions' included. The tree builder balances registers that share
# paths only, and left the two bands' means 0.17 ns apart. The constraints
# are read again below, which puts their derates back.
if {[info exists clock_taps]} {
  flow_balance_taps $clock_taps $clock_tap_delay_cell $clock_tap_delay_limit
}

# Give each clock that crosses to another synchronously the insertion delay
# of that clock's registers at the crossing.
estimate_parasitics -placement
foreach {clock reference pattern} $clock_balance {
  flow_balance_clock $clock $reference $pattern $clock_delay_cell $clock_delay_limit $clock_delay_spacing
}

# Read the constraints again behind the tree, so that the clocks are
# propagated and the port delays count from the registers' mean arrival.
flow_step "constraints behind the tree"
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
flow_report_timing cts.tree

# Take out the buffers that setup repair added on the placement's estimates,
# where a level asks, so that the repair on the built tree buffers the paths
# that still need it anew
if {[info exists clock_stage_rebuffer] && $clock_stage_rebuffer} {
  set names {}
  foreach inst [[flow_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }

    # keep a buffer at a port, which the port buffering put there and setup
    # repair renamed
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
        set at_port 1
      }
    }
    if {!$at_port} {
      lappend names [$inst getName]
    }
  }
  flow_step "removing [llength $names] buffers of the placement's setup repair"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

flow_step "timing repair"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow_hook cts_repair

flow_step "legal placement"
detailed_placement
check_placement -verbose

flow_step "clock tree reports"
estimate_parasitics -placement
flow_report_placement cts
flow_report_timing cts
flow_report_clocks cts
flow_hook cts

flow_write_stage cts
