# Routing stage: global route, repair, antennas, detailed route and fill

source flow/lib/common.tcl
source flow/lib/padding.tcl
source flow/lib/reports.tcl
source flow/lib/antennas.tcl
source flow/lib/clocks.tcl
source flow/lib/trunk.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the clock tree database"
flow_open_stage cts {slow fast} 1
source flow/$flow_level/clock.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
flow_set_padding
flow_hook route_setup

# Protect the inputs of hardened blocks, whose abstracts carry no antenna
# figures, before the nets are routed.
if {[llength $antenna_block_cells] > 0} {
  flow_step "antenna cells at the partitions' pins"
  flow_block_antennas $antenna_block_cells $antenna_cell
  global_connect
  detailed_placement
}

# Leave room on the lower layers, where pin access crowds the router.
flow_step "global route"
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the tracks that each planned clock crossing will take out of global
# routing, in a column over its two pins. The crossing is laid on a
# straight guide after global routing (below), and where global routing
# had filled those tracks, the nets that the crossing pushed out ended in
# TopMetal1 shorts over the partitions that the router could not open.
foreach name $clock_crossing_nets {
  set box [[[flow_block] findNet $name] getTermBBox]
  set column [list [expr {[flow_um [$box xMin]] - $clock_crossing_halfwidth}] [flow_um [$box yMin]] \
    [expr {[flow_um [$box xMax]] + $clock_crossing_halfwidth}] [flow_um [$box yMax]]]
  set adjustment [expr {[dict get $route_layer_adjustments $clock_crossing_layer] + $clock_crossing_share}]
  set_global_routing_region_adjustment $column -layer $clock_crossing_layer -adjustment $adjustment
  puts [format "%s: %s capacity cut by %.2f in {%s}" $name $clock_crossing_layer $adjustment $column]
}
global_route -congestion_report_file $flow_reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_timing route.global

# Repair on the global routes, then route the changed nets again.
flow_step "timing repair on the global routes"
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow_report_timing route.repaired
flow_hook global_route

flow_step "antenna repair"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $flow_reports/route.antennas.rpt

# Lay each planned clock crossing on its straight way. Global routing takes
# the double-width crossing round a crowded channel (2.8 mm in place of 1.2
# mm), so the crossing gets a straight guide and is routed first, and the
# nets around it make way.
set first_route_args {}
if {[llength $clock_crossing_nets] > 0} {
  flow_step "straight guides of the planned clock crossings"
  foreach name $clock_crossing_nets {
    puts "$name: [flow_straight_guides $name $clock_crossing_layer] guides"
  }
  set first_nets $clock_crossing_nets
  flow_hook first_nets
}

flow_step "detailed route"
detailed_route {*}$first_route_args {*}[flow_route_limit] -output_drc $flow_reports/route.drc.rpt -verbose 1
flow_antenna_rounds $antenna_cell $antenna_buffer $antenna_margin $antenna_rounds $flow_reports/route.drc.rpt \
  $flow_reports/route.antennas_routed.rpt
flow_route_again $flow_reports/route.drc.rpt $route_retries
flow_hook detailed_route

# Route the trunk nets with wiring off Metal4 and Metal5 once more, first,
# and stop if any is left, keeping the database to look at. A jog of 2 um
# on Metal3 at a pin stood in one build where the last route had left it.
flow_check_trunk_layers $flow_reports/route.clock_layers.rpt $flow_reports/route.drc.rpt \
  $flow_build/route_clock_layers_failed.odb

# Plain fill only: the kit's decap cells break Metal1 spacing.
flow_step "fill"
filler_placement $fill_cells
global_connect
check_placement -verbose

flow_step "routing reports"
estimate_parasitics -global_routing
flow_report_placement route
flow_report_timing route
flow_report_clocks route
flow_hook route

flow_write_stage route
