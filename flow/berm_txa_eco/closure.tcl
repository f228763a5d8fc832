# Closure of the ECO'd top: last repairs on its routed database, timed on its
# extracted wires in both modes, with every placed cell held where it is and
# as it is. Only new buffers go in, on the nets that still fail.
#
# The ECO stage repairs on the router's estimate, and holds the released
# nets that it did not touch, since the estimate is pessimistic there. Its
# new leaf buffers change the routing of their parent clock nets, which
# moves the clock of the released registers on sibling leaves by up to
# 0.13 ns at the fast corner; one released scan path then missed hold by
# 0.016 ns on the extraction. This stage catches such paths.

source flow/lib/common.tcl
source flow/lib/padding.tcl
source flow/lib/reports.tcl
source flow/lib/antennas.tcl
source flow/lib/clocks.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the routed ECO'd top and its parasitics"
flow_open_stage route {slow fast} 1
source flow/$flow_level/clock.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
flow_set_padding
flow_hook route_setup
foreach corner {slow fast} file {route_slow.spef route_fast.spef} {
  read_spef -corner $corner $flow_build/$file
}
foreach {mode sdc} $eco_modes {
  flow_add_mode $mode $sdc {slow fast} [list $flow_build/route_slow.spef $flow_build/route_fast.spef]
}
flow_report_timing closure.before

set block [flow_block]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
set rerouted 0
# The limits are left to the ECO stage, which repairs them on the new nets;
# here they are only counted.
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
  flow_step "repair round: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns,\
    $limit_violations slew, load and fanout violations"
  remove_fillers
  # Hold every cell in place and unchanged, and every clock net.
  set statuses [dict create]
  set held_insts {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus FIRM
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $flow_reports/eco.drc.rpt -verbose 1
  set rerouted 1
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    } else {
      lappend added "$name [[$inst getMaster] getName]"
    }
  }
  flow_report closure.new_cells.rpt $added
  puts "closure: [llength $added] cells added"
} else {
  flow_step "nothing to repair: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns,\
    $limit_violations slew, load and fanout violations"
  flow_report closure.new_cells.rpt {}
}

# Rerouted nets can break the antenna rules again.
if {[check_antennas] > 0} {
  if {!$rerouted} {
    remove_fillers
  }
  flow_antenna_rounds $antenna_cell $antenna_buffer $antenna_margin $antenna_rounds $flow_reports/eco.drc.rpt \
    $flow_reports/eco.antennas_routed.rpt
  set rerouted 1
}
if {$rerouted} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# Stop on clock trunk wiring below Metal4, as after routing.
if {[catch {flow_check_clock_layers [flow_clock_trunk_nets] Metal4 $clock_pin_access \
  $flow_reports/final.clock_layers.rpt} message]} {
  write_db $flow_build/final_clock_layers_failed.odb
  error $message
}

flow_step "final reports"
flow_report_placement final
flow_report_timing final
flow_report_clocks final
foreach {mode sdc} $eco_modes {
  report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -format end \
    > $flow_reports/final.$mode.rpt
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 10 -format end \
    >> $flow_reports/final.$mode.rpt
}
check_antennas -report_file $flow_reports/final.antennas.rpt
flow_write_stage final
