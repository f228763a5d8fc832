# ECO stage: last repairs on the routed design, timed on its extracted wires

source flow/lib/common.tcl
source flow/lib/padding.tcl
source flow/lib/reports.tcl
source flow/lib/antennas.tcl
source flow/lib/clocks.tcl
source flow/$flow_level/setup.tcl

# Extract the design as it stands and time every scene on it. Without this
# the rounds and the final reports time the nets that the ECO routed again
# on their global routes: one such net in the partition took a detour of
# 989 um for 272 um, and sign-off read -0.288 ns where the flow read
# +0.084 ns. Extraction runs in a session of its own on a copy of the
# database, because it drops the router's patches.
proc flow_eco_extract {label} {
  flow_step "extraction after routing ($label)"
  write_db $::flow_build/eco_round.odb
  exec env FLOW_EXTRACT_STAGE=eco_round {*}[flow_env FLOW_PNR_RUN] flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_build/eco_round_$corner.spef
    foreach {mode sdc} $::eco_modes {
      read_spef -name ${mode}_$corner $::flow_build/eco_round_$corner.spef
    }
  }
}

flow_step "reading the routed design and its parasitics"
flow_open_stage route {slow fast} 1
source flow/$flow_level/clock.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
flow_set_padding
flow_hook route_setup
foreach corner {slow fast} file {route_slow.spef route_fast.spef} {
  read_spef -corner $corner $flow_build/$file
}

# Time the other modes beside the functional one, so that one repair holds
# them all. The earlier stages repair the functional mode alone.
foreach {mode sdc} $eco_modes {
  flow_add_mode $mode $sdc {slow fast} [list $flow_build/route_slow.spef $flow_build/route_fast.spef]
}
flow_report_timing eco.before

# Block edits: each block's own file sets eco_edits to 1 when it changes
# the netlist or the placement.
set eco_edits 0
source flow/$flow_level/eco.tcl

# Size up each tree cell whose loads see a slower clock edge than the
# level's aim. The tree builder aims its slew at the register pins alone,
# and this extraction reads edges a few percent faster than sign-off's.
if {[info exists eco_clock_slew_aim]} {
  set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $larger $master]} {
      continue
    }
    set net [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $eco_clock_slew_aim} {
      puts "clock edge of [format %.3f $worst] ns behind [$inst getName]: $master to [dict get $larger $master]"
      replace_cell [$inst getName] [dict get $larger $master]
      set eco_edits 1
    }
  }
}

# The tool binding may even out the routed clock trees here, where a level
# sets eco_clock_max_skew; it sets eco_edits when it does. A tree cell sized
# up above leaves its registers early, and this evens them out again.
flow_hook eco_clock

# Registers and SRAMs that the tree left early get a buffer's delay in front
# of their clock pins, where a level sets eco_spread_aim. A leaf net that
# now feeds such a buffer is trunk, so the routing settings are made again
# to hold it on the trunk layers.
if {[info exists eco_spread_aim]} {
  set raised 0
  foreach clock $eco_spread_clocks {
    incr raised [flow_raise_early_sinks $clock $eco_spread_aim $eco_spread_cell $clock_late_derate]
  }
  if {$raised > 0} {
    flow_hook route_setup
    set eco_edits 1
  }
}

# Repair what still fails at either corner in any mode, then route the
# changed nets again. Clean designs pass through unchanged.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
set rerouted 0
set round 0
if {[info exists eco_power_recovery_margin]} {
  set eco_edits 1
}
while {$round < $eco_repair_rounds && ($eco_edits || $setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0)} {
  incr round
  flow_step "repair round $round: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns,\
    $limit_violations slew, load and fanout violations"
  if {!$rerouted} {
    remove_fillers
  }
  global_route -start_incremental
  repair_design -cap_margin $eco_cap_margin

  # Give the setup slack beyond a level's margin back as smaller cells, in
  # the first round, where the level asks for it.
  if {$round == 1 && [info exists eco_power_recovery_margin]} {
    repair_timing -recover_power 100 -setup_margin $eco_power_recovery_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin

  # Repair hold only where an endpoint is short of the margin. Called on a
  # design that meets it, the repair pads narrow endpoints all the same: in
  # the partition 165 buffers took the worst hold from 0.055 to 0.068 ns.
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  detailed_placement
  global_route -end_incremental
  detailed_route {*}[flow_route_limit] -output_drc $flow_reports/eco.drc.rpt -verbose 1
  set rerouted 1
  set eco_edits 0
  flow_eco_extract $round
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}
if {$round == 0} {
  flow_step "nothing to repair: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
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
  flow_route_again $flow_reports/eco.drc.rpt $route_retries
}

# Route trunk nets with wiring off Metal4 and Metal5 once more, as after
# routing, and stop if any is left. The fill goes in after it, since its
# repair moves cells.
if {[flow_check_trunk_layers $flow_reports/final.clock_layers.rpt $flow_reports/eco.drc.rpt \
  $flow_build/final_clock_layers_failed.odb]} {
  set rerouted 1
}
if {$rerouted} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

if {$rerouted} {
  flow_eco_extract final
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
flow_hook eco

flow_write_stage final
